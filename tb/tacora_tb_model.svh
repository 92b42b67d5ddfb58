// =============================================================================
// tacora_tb_model.svh
// Scoreboard, register, exchange-table and credit models
// =============================================================================

  localparam int LATENCY_LIMIT    = 13;
  localparam int RETURN_WINDOW    = 48;
  localparam int AMBIGUOUS_MAX    = 12;
  localparam int NEVER            = 32'h3FFF_FFFF;
  localparam int WL_RETURN_DELAY  = 40;
  localparam int WL_FIRST_CHECKED = 16;

  // Deskew release bound: the stamp at most three core edges after the port
  // edge that follows the transfer, REL and WR two edges after the first
  // eligible cycle. The write time taken from the port (last core edge
  // before port edge s - 2) can lie two edges after the true write when the
  // word is driven from the third port edge rather than sampled there, and
  // one more edge is allowed for a registered eligibility, so LATE_MARGIN
  // is 3. The deskew run sees the RTL at most 2 edges past the bound.
  localparam int STAMP_EDGES      = 3;
  localparam int RELEASE_EDGES    = 2;
  localparam int LATE_MARGIN      = 3;
  localparam int DEPART_KEEP      = 400;

  // Release slot: a word offered right behind the previous word of its lane
  // follows it by one port cycle, at most two core edges with 1176 ps
  // against 889 ps.
  localparam int PORT_EDGES       = 2;

  // Key bits other than the domain (d_id bits 23:16, key bits 39:32).
  localparam bit [63:0] FREE_KEY_BITS = 64'hFFFF_FF00_FFFF_FFFF;

  typedef struct {
    bit [95:0] word;
    int        gap;
    bit        lat_check;
    bit        exact;
    int        deadline;
    bit        late_check;
    bit        strict;
    bit        follow;
  } ing_item;

  typedef struct {
    bit [63:0] word;
    int        gap;
  } crd_item;

  typedef struct {
    bit [23:0] s_id;
    bit [23:0] d_id;
    bit [15:0] ox_id;
    int        vc;
  } exchange_t;

  localparam int AXI_WRITE    = 0;
  localparam int AXI_READ     = 1;
  localparam int AXI_SPLIT    = 2;
  localparam int AXI_TOGETHER = 3;
  localparam int AXI_DEBUG    = 4;
  localparam int AXI_EXPECT   = 5;

  typedef struct {
    int        kind;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [11:0] read_addr;
    int        delay;
    bit        posted;
    bit [31:0] mask;
  } axi_request;

  class tb_model;

    // =========================================================================
    // Reporting and random numbers
    // =========================================================================

    string           test_name;
    int              errors;
    int              notes;
    real             time_ns;
    bit              stop_requested;
    int              core_ps;
    int              port_ps;
    int              core_start_ps;
    longint unsigned rng_state;

    function new(string name, int seed, int core_period_ps);
      configure(name, seed, core_period_ps);
      axi_issued = 0;
      init_records();
      init_config();
      core_reset_state();
      deadline_limit = 0;
      workload_active = 1'b0;
    endfunction

    function void configure(string name, int seed, int core_period_ps);
      test_name = name;
      errors = 0;
      notes = 0;
      time_ns = 0.0;
      stop_requested = 1'b0;
      core_ps = core_period_ps;
      port_ps = 1176;
      core_start_ps = 100;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
      if (rng_state == 0) rng_state = 64'h1;
    endfunction

    function void fail(string message);
      errors = errors + 1;
      if (errors <= 40) $display("ERROR %0.3f ns [%s] %s", time_ns, test_name, message);
      if (errors >= 200) stop_requested = 1'b1;
    endfunction

    function void note(string message);
      notes = notes + 1;
      if (notes <= 40) $display("NOTE %0.3f ns [%s] %s", time_ns, test_name, message);
    endfunction

    function int unsigned rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[47:16];
    endfunction

    function int rand_range(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit rand_percent(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    // =========================================================================
    // Register model
    // =========================================================================

    // Each tracked register keeps its versions. A version may be seen by a
    // lane from the write transfer on, and every later lane read sees it
    // once the write response has been seen.
    cfg_version cfg_history [CFG_REGS][$];
    bit [31:0]  cfg_value   [CFG_REGS];

    function void init_config();
      for (int i = 0; i < CFG_REGS; i++) begin
        cfg_version v;
        v.value = cfg_reset_value(i);
        v.from_possible = 0;
        v.from_definite = 0;
        cfg_history[i].delete();
        cfg_history[i].push_back(v);
        cfg_value[i] = v.value;
      end
    endfunction

    function void cfg_begin(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, int handshake_core);
      int index;
      cfg_version v;
      index = cfg_index(addr);
      if (index < 0 || strobe == 4'b0000) return;
      v.value = strobe_merge(cfg_value[index], data, strobe) & cfg_mask(index);
      v.from_possible = handshake_core;
      v.from_definite = NEVER;
      cfg_history[index].push_back(v);
      cfg_value[index] = v.value;
    endfunction

    function void cfg_end(bit [11:0] addr, bit [3:0] strobe, int response_core);
      int index;
      int last;
      index = cfg_index(addr);
      if (index < 0 || strobe == 4'b0000) return;
      last = cfg_history[index].size() - 1;
      if (cfg_history[index][last].from_definite == NEVER)
        cfg_history[index][last].from_definite = response_core;
    endfunction

    function void cfg_reset(int assert_core);
      for (int i = 0; i < CFG_REGS; i++) begin
        cfg_version v;
        v.value = cfg_reset_value(i);
        v.from_possible = assert_core;
        v.from_definite = NEVER;
        cfg_history[i].push_back(v);
        cfg_value[i] = v.value;
      end
    endfunction

    function void cfg_reset_done(int release_core);
      for (int i = 0; i < CFG_REGS; i++) begin
        int last;
        last = cfg_history[i].size() - 1;
        if (cfg_history[i][last].from_definite == NEVER)
          cfg_history[i][last].from_definite = release_core;
      end
    endfunction

    // Values that a lane may have read between core edges low and high.
    function void cfg_possible(int index, int low, int high, ref bit [31:0] values[$]);
      int n;
      values.delete();
      n = cfg_history[index].size();
      for (int i = 0; i < n; i++) begin
        int next_definite;
        next_definite = (i + 1 < n) ? cfg_history[index][i + 1].from_definite : NEVER;
        if (cfg_history[index][i].from_possible <= high && next_definite > low)
          values.push_back(cfg_history[index][i].value);
      end
    endfunction

    function string cfg_trail(int index);
      string text;
      text = "";
      foreach (cfg_history[index][i])
        text = {text, $sformatf(" %h@%0d/%0d", cfg_history[index][i].value, cfg_history[index][i].from_possible,
                                cfg_history[index][i].from_definite)};
      return text;
    endfunction

    function bit [31:0] cfg_current(int index);
      return cfg_value[index];
    endfunction

    // =========================================================================
    // Link and AXI queues
    // =========================================================================

    ing_item    ing_queue [2][$];
    crd_item    crd_queue [$];
    axi_request axi_queue [$];
    int         axi_issued;

    function void send(int lane, exchange_t e, int gap = 0, bit lat_check = 1'b0, bit exact = 1'b0,
                       int port = -1);
      ing_queue[lane].push_back(make_item(lane, e, gap, lat_check, exact, port, -1, -1));
    endfunction

    // A descriptor word as given, with the decision that the reference
    // model expects for it.
    function void send_reference(int lane, bit [95:0] word, bit [63:0] decision_word);
      ing_item item;
      item.word = word;
      item.gap = 0;
      item.lat_check = 1'b0;
      item.exact = 1'b0;
      item.deadline = 0;
      item.late_check = 1'b0;
      item.strict = 1'b0;
      item.follow = 1'b0;
      ing_queue[lane].push_back(item);
      reference_set[lane][int'(word[95:87])] = 1'b1;
      reference_word[lane][int'(word[95:87])] = decision_word;
    endfunction

    // The same exchange n times, gap port cycles apart.
    function void repeat_send(int lane, exchange_t e, int n, int gap = 0, bit exact = 1'b0);
      for (int i = 0; i < n; i++) send(lane, e, gap, 1'b0, exact);
    endfunction

    // A descriptor on an idle lane whose release time is bounded (late), whose
    // member choice must be checked without open events (strict), and whose
    // word must leave in the port cycle after the frame ahead of it (follow).
    function void send_timed(int lane, exchange_t e, int gap, bit lat_check, bit late, bit strict = 1'b0,
                             bit follow = 1'b0);
      ing_item item;
      item = make_item(lane, e, gap, lat_check, 1'b1, -1, -1, -1);
      item.late_check = late;
      item.strict = strict;
      item.follow = follow;
      ing_queue[lane].push_back(item);
    endfunction

    function void credit(int trunk, int vc, int c0, int c1, int c2, int c3, int gap = 0);
      crd_item item;
      int counts [4];
      counts[0] = c0;
      counts[1] = c1;
      counts[2] = c2;
      counts[3] = c3;
      item.word = credit_word(trunk, vc, counts);
      item.gap = gap;
      crd_queue.push_back(item);
    endfunction

    function axi_request request(int kind, bit [11:0] addr, bit [31:0] data, bit [3:0] strobe);
      axi_request q;
      q.kind = kind;
      q.addr = addr;
      q.data = data;
      q.strobe = strobe;
      q.read_addr = '0;
      q.delay = 0;
      q.posted = 1'b0;
      q.mask = 32'hFFFF_FFFF;
      return q;
    endfunction

    function int enqueue(axi_request q);
      axi_issued = axi_issued + 1;
      axi_queue.push_back(q);
      return axi_issued - 1;
    endfunction

    // Writes and expected reads are posted: they run in order on the AXI
    // server, which reports a failure itself.
    function void write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
      axi_request q;
      q = request(AXI_WRITE, addr, data, strobe);
      q.posted = 1'b1;
      void'(enqueue(q));
    endfunction

    function void expect_value(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      axi_request q;
      q = request(AXI_EXPECT, addr, expected, 4'h0);
      q.posted = 1'b1;
      q.mask = mask;
      void'(enqueue(q));
    endfunction

    function void set_trunk(int trunk, int o0, int o1, int o2, int o3, int count, bit frame,
                            int p0, int p1, int p2, int p3);
      bit [31:0] value;
      bit [31:0] ports;
      value = '0;
      value[4:0]   = 5'(o0);
      value[9:5]   = 5'(o1);
      value[14:10] = 5'(o2);
      value[19:15] = 5'(o3);
      value[22:20] = 3'(count);
      value[24]    = frame;
      ports = {8'h0, 6'(p3), 6'(p2), 6'(p1), 6'(p0)};
      write(trunk_cfg_addr(trunk), value);
      write(trunk_ports_addr(trunk), ports);
    endfunction

    // Trunk with the given offsets and count, egress ports spread per trunk.
    function void trunk_simple(int trunk, int o0, int o1, int o2, int o3, int count, bit frame);
      set_trunk(trunk, o0, o1, o2, o3, count, frame, (9 * trunk) % 64, (9 * trunk + 1) % 64,
                (9 * trunk + 2) % 64, (9 * trunk + 3) % 64);
    endfunction

    function void set_route(int domain, int trunk, bit valid = 1'b1);
      write(route_addr(domain), {27'h0, valid, 4'(trunk)});
    endfunction

    // =========================================================================
    // Exchanges and descriptors
    // =========================================================================

    int next_handle [2];
    int deadline_limit;

    function bit [31:0] exchange_crc(int lane, exchange_t e);
      return crc32(cfg_current(IDX_SEED + lane), hash_key(e.s_id, e.d_id, e.ox_id));
    endfunction

    // A random exchange on the domain whose CRC under the lane's current
    // seed has the wanted value in the masked bits.
    function exchange_t make_exchange(int lane, int domain, int vc, bit [31:0] mask = 32'h0,
                                      bit [31:0] want = 32'h0);
      exchange_t e;
      bit [63:0] key;
      bit [63:0] delta;
      bit [31:0] crc;
      e.s_id  = 24'(rand32());
      e.d_id  = {8'(domain), 16'(rand32())};
      e.ox_id = 16'(rand32());
      e.vc    = vc;
      if (mask != 0) begin
        key = hash_key(e.s_id, e.d_id, e.ox_id);
        crc = crc32(cfg_current(IDX_SEED + lane), key);
        if (!solve_delta(mask, (crc ^ want) & mask, FREE_KEY_BITS, delta))
          fail($sformatf("bench: no exchange with crc bits %h = %h", mask, want));
        key = key ^ delta;
        e.s_id  = key[63:40];
        e.d_id  = key[39:16];
        e.ox_id = key[15:0];
      end
      return e;
    endfunction

    function exchange_t make_in_set(int lane, int domain, int vc, int set, int tag = -1,
                                    int static_value = -1);
      bit [31:0] mask;
      bit [31:0] want;
      mask = 32'h0000_007F;
      want = 32'(set);
      if (tag >= 0) begin
        mask = mask | 32'h0007_FF80;
        want = want | (32'(tag) << 7);
      end
      if (static_value >= 0) begin
        mask = mask | 32'h0300_0000;
        want = want | (32'(static_value) << 24);
      end
      return make_exchange(lane, domain, vc, mask, want);
    endfunction

    // The descriptor word with the next handle of the lane.
    function ing_item make_item(int lane, exchange_t e, int gap, bit lat_check, bit exact, int port,
                                int class_of_service, int length);
      ing_item item;
      int handle;
      handle = next_handle[lane];
      next_handle[lane] = (next_handle[lane] + 1) % 512;
      if (port < 0) port = lane * 8 + rand_range(0, 7);
      if (class_of_service < 0) class_of_service = rand_range(0, 15);
      if (length < 0) length = rand_range(0, 4095);
      item.word = descriptor_word(e.s_id, e.d_id, e.ox_id, e.vc, class_of_service, length, port, handle);
      item.gap = gap;
      item.lat_check = lat_check;
      item.exact = exact;
      item.deadline = deadline_limit;
      item.late_check = 1'b0;
      item.strict = 1'b0;
      item.follow = 1'b0;
      return item;
    endfunction

    // =========================================================================
    // Records
    // =========================================================================

    desc_record records [$];
    int         by_handle  [2][512];
    bit         reference_set  [2][512];
    bit [63:0]  reference_word [2][512];
    int         lane_order [2][$];
    int         lane_head  [2];
    int         next_seq   [2];
    int         checkpoint_first;
    int         latency_max;
    int         latency_samples;
    int         decisions_total;
    int         xt_loose_events;
    int         credit_checked;
    int         credit_skipped;
    int         credit_skipped_open;
    int         credit_strict;
    int         late_checked;
    int         late_held;
    int         late_excess_max;
    int         late_cross;
    int         follow_checked;
    int         row_departs [128][$];
    bit         slot_chain;
    int         slot_bound_used;
    int         last_wmax [2];
    int         last_id [2];
    int         last_port [2];

    function void init_records();
      records.delete();
      for (int l = 0; l < 2; l++) begin
        for (int h = 0; h < 512; h++) begin
          by_handle[l][h] = -1;
          reference_set[l][h] = 1'b0;
        end
        lane_order[l].delete();
        lane_head[l] = 0;
        next_seq[l] = 0;
        next_handle[l] = 0;
      end
      checkpoint_first = 0;
      latency_max = 0;
      latency_samples = 0;
      decisions_total = 0;
      xt_loose_events = 0;
      credit_checked = 0;
      credit_skipped = 0;
      credit_skipped_open = 0;
      credit_strict = 0;
      late_checked = 0;
      late_held = 0;
      late_excess_max = -1000;
      late_cross = 0;
      follow_checked = 0;
      for (int row = 0; row < 128; row++) row_departs[row].delete();
      slot_chain = 1'b0;
      slot_bound_used = 0;
      last_wmax = '{-1000, -1000};
      last_id = '{-1, -1};
      last_port = '{-1000, -1000};
    endfunction

    // order per lane and row
    bit  order_valid   [2][128];
    int  order_seq     [2][128];
    real order_arrival [2][128];
    int  order_id      [2][128];

    // exchange tables per lane
    bit        xt_valid  [2][128][4];
    bit [11:0] xt_tag    [2][128][4];
    int        xt_trunk  [2][128][4];
    int        xt_member [2][128][4];
    int        xt_frames [2][128][4];
    int        xt_low    [2][128][4];
    int        xt_high   [2][128][4];
    bit        xt_exact  [2][128][4];
    bit        xt_loose  [2][128];

    // credit per row and member
    int          credit_base    [128][4];
    bit          credit_unknown [128];
    bit          credit_touched [128];
    credit_event credit_returns [128][$];
    int          credit_debits  [128][$];

    // counters since the last clear
    bit counters_known;
    int count_lane [2][8];
    int count_port [16];
    int count_crd;

    // Everything that rst_core_n clears: tables, credit, counters, order.
    function void core_reset_state();
      for (int l = 0; l < 2; l++) begin
        for (int r = 0; r < 128; r++) begin
          order_valid[l][r] = 1'b0;
          xt_loose[l][r] = 1'b0;
          for (int w = 0; w < 4; w++) begin
            xt_valid[l][r][w] = 1'b0;
            xt_tag[l][r][w] = '0;
            xt_trunk[l][r][w] = 0;
            xt_member[l][r][w] = 0;
            xt_frames[l][r][w] = 0;
            xt_low[l][r][w] = 0;
            xt_high[l][r][w] = 0;
            xt_exact[l][r][w] = 1'b0;
          end
        end
        for (int i = 0; i < 8; i++) count_lane[l][i] = 0;
      end
      for (int r = 0; r < 128; r++) begin
        credit_unknown[r] = 1'b0;
        credit_touched[r] = 1'b0;
        credit_returns[r].delete();
        credit_debits[r].delete();
        for (int m = 0; m < 4; m++) credit_base[r][m] = 0;
      end
      for (int p = 0; p < 16; p++) count_port[p] = 0;
      count_crd = 0;
      counters_known = 1'b1;
    endfunction

    // =========================================================================
    // Acceptance
    // =========================================================================

    function void accept(int lane, ing_item item, longint acc_ps, int acc_port, int acc_core,
                         bit in_reset);
      desc_record r;
      int handle;
      r = new();
      r.id = records.size();
      r.lane = lane;
      r.seq = next_seq[lane];
      next_seq[lane] = next_seq[lane] + 1;
      r.word = item.word;
      r.acc_ps = acc_ps;
      r.acc_port = acc_port;
      r.acc_core = acc_core;
      r.lat_check = item.lat_check;
      r.exact = item.exact;
      r.late_check = item.late_check;
      r.strict = item.strict;
      r.follow = item.follow;
      r.offset = -1;
      r.deadline = item.deadline;
      r.may_drop = in_reset;
      r.detached = 1'b0;
      r.decided = 1'b0;
      r.skip_credit = 1'b0;
      records.push_back(r);
      handle = int'(item.word[95:87]);
      if (by_handle[lane][handle] >= 0)
        fail($sformatf("lane %0d handle %0d accepted again while its decision is outstanding", lane, handle));
      by_handle[lane][handle] = r.id;
      lane_order[lane].push_back(r.id);
    endfunction

    function void credit_accept(bit [63:0] word, int acc_core);
      credit_event e;
      int row;
      e = new();
      e.acc_core = acc_core;
      row = int'(word[35:32]) * 8 + int'(word[38:36]);
      e.row = row;
      for (int m = 0; m < 4; m++) e.counts[m] = int'(word[8*m +: 8]);
      credit_returns[row].push_back(e);
      credit_touched[row] = 1'b1;
      count_crd = count_crd + 1;
    endfunction

    // =========================================================================
    // Decision
    // =========================================================================

    function int onehot_flag(bit [4:0] flags);
      int found;
      found = -1;
      for (int i = 0; i < 5; i++) begin
        if (flags[i]) begin
          if (found >= 0) return -2;
          found = i;
        end
      end
      return found;
    endfunction

    // acc_core counts the core edges before the port edge after the
    // transfer, where the word enters the ingress FIFO, so acc_core + 3 is
    // the earliest possible FIFO read. wmax_core is the last core edge
    // before port edge first_port - 2, the latest possible decision FIFO
    // write for a word first offered at first_port.
    // A word seen while a reset is asserted and before it has acted is
    // judged only when it matches an outstanding descriptor.
    function void decision(int lane, bit [63:0] dec, int first_port, int wmax_core, longint dec_ps,
                           int dec_port, bit in_reset);
      desc_record r;
      int handle;
      int id;
      int low;
      int high;
      int latency;
      bit [95:0] w;
      handle = int'(dec[8:0]);
      id = by_handle[lane][handle];
      if (id < 0 && in_reset) return;
      decisions_total = decisions_total + 1;
      if (id < 0) begin
        fail($sformatf("lane %0d decision %h has handle %0d, which has no outstanding descriptor",
                       lane, dec, handle));
        return;
      end
      r = records[id];
      by_handle[lane][handle] = -1;
      r.decided = 1'b1;
      r.dec = dec;
      r.dec_ps = dec_ps;
      r.dec_port = dec_port;
      r.first_port = first_port;
      r.wmax_core = wmax_core;
      w = r.word;

      if (dec[23:21] != w[66:64] || dec[27:24] != w[70:67] || dec[39:28] != w[82:71] ||
          dec[55:40] != w[63:48])
        fail($sformatf("lane %0d decision %h does not carry the fields of descriptor %h", lane, dec, w));
      if (dec[63:61] != 3'b000)
        fail($sformatf("lane %0d decision %h has reserved bits set", lane, dec));
      r.flag = onehot_flag(dec[60:56]);
      if (r.flag < 0) begin
        fail($sformatf("lane %0d decision %h does not have exactly one flag", lane, dec));
        r.flag = FLAG_NOROUTE;
      end
      if (reference_set[lane][handle]) begin
        if (dec != reference_word[lane][handle])
          fail($sformatf("lane %0d decision %h, the reference model gives %h", lane, dec,
                         reference_word[lane][handle]));
        reference_set[lane][handle] = 1'b0;
      end
      r.trunk  = int'(dec[18:15]);
      r.member = int'(dec[20:19]);
      r.routed = (r.flag != FLAG_NOROUTE);
      r.row    = r.trunk * 8 + int'(w[66:64]);

      low  = r.acc_core + 3;
      high = r.wmax_core;
      if (r.lat_check) begin
        latency = high - low;
        latency_samples = latency_samples + 1;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("lane %0d handle %0d: latency bound %0d core cycles exceeds %0d",
                         lane, handle, latency, LATENCY_LIMIT));
      end

      check_config(r, low, high);
      if (r.routed) check_order(r);
      if (r.routed && r.offset >= 0) begin
        if (r.late_check) check_late(r);
        note_departure(r);
      end
      if (r.follow) check_follow(r);
      last_wmax[lane] = r.wmax_core;
      last_id[lane] = r.id;
      last_port[lane] = r.dec_port;
      if (workload_active && r.routed) workload_departed(r);
      if (r.detached) begin
        if (r.flag == FLAG_STATIC) check_static_alone(r, low, high);
      end else begin
        advance(lane);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Route, trunk and egress against the register versions
    // -------------------------------------------------------------------------

    function void check_config(desc_record r, int low, int high);
      bit [31:0] routes[$];
      bit [31:0] trunks[$];
      bit [31:0] ports[$];
      bit [63:0] dec;
      int domain;
      bit ok;
      int offset;
      bit offset_set;
      bit offset_ambiguous;
      dec = r.dec;
      domain = int'(r.word[47:40]);
      cfg_possible(IDX_ROUTE + domain, low, high, routes);
      r.count_known = 1'b0;
      r.arrival = -1.0;
      if (r.flag == FLAG_NOROUTE) begin
        ok = 1'b0;
        foreach (routes[i]) begin
          if (!routes[i][4]) ok = 1'b1;
          else begin
            cfg_possible(IDX_TRUNK_CFG + int'(routes[i][3:0]), low, high, trunks);
            foreach (trunks[j]) if (trunk_count(trunks[j]) == 0) ok = 1'b1;
          end
        end
        if (!ok)
          fail($sformatf("lane %0d decision %h is no_route, but domain %0d routes to a trunk with members",
                         r.lane, dec, domain));
        if (dec[20:9] != 12'h000)
          fail($sformatf("lane %0d no_route decision %h has nonzero egress, trunk or member", r.lane, dec));
        return;
      end

      ok = 1'b0;
      foreach (routes[i]) if (routes[i][4] && int'(routes[i][3:0]) == r.trunk) ok = 1'b1;
      if (!ok) begin
        fail($sformatf("lane %0d decision %h: trunk %0d is not the route of domain %0d (read %0d to %0d, versions%s)",
                       r.lane, dec, r.trunk, domain, low, high, cfg_trail(IDX_ROUTE + domain)));
        return;
      end

      cfg_possible(IDX_TRUNK_CFG + r.trunk, low, high, trunks);
      ok = 1'b0;
      offset = 0;
      offset_set = 1'b0;
      offset_ambiguous = 1'b0;
      foreach (trunks[j]) begin
        int count;
        count = trunk_count(trunks[j]);
        if (count > 0 && r.member < count && (trunks[j][24] == (r.flag == FLAG_FRAME))) begin
          ok = 1'b1;
          if (!offset_set) begin
            offset = trunk_offset(trunks[j], r.member);
            r.count = count;
            r.count_known = 1'b1;
            offset_set = 1'b1;
          end else begin
            if (trunk_offset(trunks[j], r.member) != offset) offset_ambiguous = 1'b1;
            if (count != r.count) r.count_known = 1'b0;
          end
        end
      end
      if (!ok) begin
        fail($sformatf("lane %0d decision %h (%s member %0d) does not fit TRUNK_CFG%0d = %h",
                       r.lane, dec, flag_name(r.flag), r.member, r.trunk, trunks[trunks.size() - 1]));
        return;
      end

      cfg_possible(IDX_PORTS + r.trunk, low, high, ports);
      ok = 1'b0;
      foreach (ports[j]) if (ports[j][6*r.member +: 6] == dec[14:9]) ok = 1'b1;
      if (!ok)
        fail($sformatf("lane %0d decision %h: egress %0d is not TRUNK_PORTS%0d member %0d (%h)",
                       r.lane, dec, dec[14:9], r.trunk, r.member, ports[ports.size() - 1]));

      if (offset_ambiguous) order_valid[r.lane][r.row] = 1'b0;
      else begin
        r.arrival = real'(r.dec_ps) / real'(core_ps) + real'(offset);
        r.offset = offset;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Order: per lane, trunk and VC, in read order, arrival strictly later
    // -------------------------------------------------------------------------

    function void check_order(desc_record r);
      int l;
      int row;
      l = r.lane;
      row = r.row;
      if (r.arrival < 0.0) return;
      if (order_valid[l][row]) begin
        desc_record p;
        p = records[order_id[l][row]];
        if (r.seq < order_seq[l][row])
          fail($sformatf("lane %0d row %0d: handle %0d (read %0d) left after handle %0d (read %0d)",
                         l, row, r.dec[8:0], r.seq, p.dec[8:0], p.seq));
        else if (r.arrival <= order_arrival[l][row])
          fail($sformatf("lane %0d row %0d: handle %0d arrives at %0.2f (member %0d), not after handle %0d at %0.2f (member %0d)",
                         l, row, r.dec[8:0], r.arrival, r.member, p.dec[8:0], order_arrival[l][row], p.member));
      end
      order_valid[l][row] = 1'b1;
      order_seq[l][row] = r.seq;
      order_arrival[l][row] = r.arrival;
      order_id[l][row] = r.id;
    endfunction

    // -------------------------------------------------------------------------
    // Deskew release bound: a frame may leave no later than the last of its
    // unheld latency, one edge after an earlier frame of its lane and row, and
    // the first cycle in which its arrival passes the time of every earlier
    // departure on the row (own lane, or other lane stamped before enqueue)
    // from a member whose offset is not below its own
    // -------------------------------------------------------------------------

    function int edges_before(longint t);
      if (t <= core_start_ps) return 0;
      return int'((t - core_start_ps - 1) / core_ps) + 1;
    endfunction

    function void note_departure(desc_record r);
      int keep_from;
      row_departs[r.row].push_back(r.id);
      keep_from = edges_before(r.dec_ps) - DEPART_KEEP;
      while (row_departs[r.row].size() > 0 &&
             edges_before(records[row_departs[r.row][0]].dec_ps) < keep_from)
        void'(row_departs[r.row].pop_front());
    endfunction

    function void check_late(desc_record r);
      int low;
      int bound;
      int excess;
      int cause;
      low = r.acc_core + 3;
      bound = low + LATENCY_LIMIT;
      cause = -1;
      foreach (row_departs[r.row][k]) begin
        desc_record j;
        int stamp;
        int candidate;
        j = records[row_departs[r.row][k]];
        if (j.lane == r.lane) begin
          if (j.wmax_core + 1 > bound) begin
            bound = j.wmax_core + 1;
            cause = j.id;
          end
        end else begin
          int earliest;
          if (edges_before(j.dec_ps) + 2 > low + 7) continue;
          // a time of the other lane stamped before the enqueue is in the
          // limit, so the frame cannot be written before its arrival passes it
          earliest = edges_before(j.dec_ps) + 2 + j.offset - r.offset + 2;
          if (edges_before(j.dec_ps + port_ps) + STAMP_EDGES <= low + 4 && earliest > low + 6)
            late_cross = late_cross + 1;
          if (edges_before(j.dec_ps + port_ps) + STAMP_EDGES <= low + 4 && r.wmax_core < earliest)
            fail($sformatf("lane %0d row %0d handle %0d (offset %0d): written by core edge %0d, before %0d, the first release after the time of lane %0d handle %0d (offset %0d, left at core edge %0d)",
                           r.lane, r.row, r.dec[8:0], r.offset, r.wmax_core, earliest, j.lane, j.dec[8:0], j.offset,
                           edges_before(j.dec_ps)));
        end
        // A departure on a faster member never holds the frame. Its time is
        // now plus its offset at the stamp, which the frame's arrival passes
        // from that cycle on, and the word is not a slower one in flight.
        if (j.offset < r.offset) continue;
        stamp = edges_before(j.dec_ps + port_ps) + STAMP_EDGES;
        candidate = stamp + j.offset - r.offset + 1 + RELEASE_EDGES;
        if (candidate > bound) begin
          bound = candidate;
          cause = j.id;
        end
      end
      // REL releases one word per core cycle, the oldest eligible first, so
      // a frame that waits for the slot behind eligible frames of other rows
      // is written at the latest one slot after the word ahead of it
      if (slot_chain && last_id[r.lane] >= 0 && last_wmax[r.lane] + PORT_EDGES > bound) begin
        bound = last_wmax[r.lane] + PORT_EDGES;
        cause = last_id[r.lane];
        slot_bound_used = slot_bound_used + 1;
      end
      excess = r.wmax_core - bound;
      late_checked = late_checked + 1;
      if (cause >= 0) late_held = late_held + 1;
      if (excess > late_excess_max) late_excess_max = excess;
      if (excess > LATE_MARGIN) begin
        if (cause >= 0)
          fail($sformatf("lane %0d row %0d handle %0d (offset %0d): written by core edge %0d, %0d after the latest release %0d behind lane %0d handle %0d (offset %0d, left at core edge %0d)",
                         r.lane, r.row, r.dec[8:0], r.offset, r.wmax_core, excess, bound, records[cause].lane,
                         records[cause].dec[8:0], records[cause].offset, edges_before(records[cause].dec_ps)));
        else
          fail($sformatf("lane %0d row %0d handle %0d (offset %0d): held without a live time, written by core edge %0d, %0d after the unheld bound %0d",
                         r.lane, r.row, r.dec[8:0], r.offset, r.wmax_core, excess, bound));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Release slot behind the frame ahead: a frame that is eligible once the
    // frame ahead of it in its row has left the queue is released at the
    // next REL, one core cycle after that frame. Words written one core cycle
    // apart reach the read side of the decision FIFO at most one port edge
    // apart, so with dec_ready high the word follows in the next port cycle.
    // -------------------------------------------------------------------------

    function void check_follow(desc_record r);
      desc_record p;
      follow_checked = follow_checked + 1;
      if (last_id[r.lane] < 0) begin
        fail($sformatf("lane %0d handle %0d: no word left dec%0d ahead of it", r.lane, r.dec[8:0], r.lane));
        return;
      end
      p = records[last_id[r.lane]];
      if (p.seq != r.seq - 1 || p.row != r.row)
        fail($sformatf("lane %0d handle %0d: the word ahead of it at dec%0d is handle %0d, not the frame read before it on row %0d",
                       r.lane, r.dec[8:0], r.lane, p.dec[8:0], r.row));
      else if (r.dec_port != last_port[r.lane] + 1)
        fail($sformatf("lane %0d row %0d handle %0d (offset %0d): left %0d port cycles after handle %0d (offset %0d), the frame ahead of it in its row, and not in the next port cycle",
                       r.lane, r.row, r.dec[8:0], r.offset, r.dec_port - last_port[r.lane], p.dec[8:0], p.offset));
    endfunction

    // -------------------------------------------------------------------------
    // In-order processing: exchange table, counters and credit events
    // -------------------------------------------------------------------------

    function void advance(int lane);
      while (lane_head[lane] < lane_order[lane].size()) begin
        desc_record r;
        r = records[lane_order[lane][lane_head[lane]]];
        if (r.detached) begin
          lane_head[lane] = lane_head[lane] + 1;
          continue;
        end
        if (!r.decided) break;
        in_order(r);
        lane_head[lane] = lane_head[lane] + 1;
      end
    endfunction

    function void in_order(desc_record r);
      int l;
      l = r.lane;
      count_lane[l][CNT_DESC] = count_lane[l][CNT_DESC] + 1;
      case (r.flag)
        FLAG_HIT:    count_lane[l][CNT_HIT]     = count_lane[l][CNT_HIT] + 1;
        FLAG_BOUND:  count_lane[l][CNT_BOUND]   = count_lane[l][CNT_BOUND] + 1;
        FLAG_STATIC: count_lane[l][CNT_STATIC]  = count_lane[l][CNT_STATIC] + 1;
        FLAG_FRAME:  count_lane[l][CNT_FRAME]   = count_lane[l][CNT_FRAME] + 1;
        default:     count_lane[l][CNT_NOROUTE] = count_lane[l][CNT_NOROUTE] + 1;
      endcase
      if (int'(r.word[86]) != l) count_lane[l][CNT_MISROUTE] = count_lane[l][CNT_MISROUTE] + 1;
      count_port[int'(r.word[86:83])] = count_port[int'(r.word[86:83])] + 1;
      if (r.routed) begin
        credit_debits[r.row].push_back(r.id);
        credit_touched[r.row] = 1'b1;
      end
      if (r.flag == FLAG_HIT || r.flag == FLAG_BOUND || r.flag == FLAG_STATIC)
        exchange_step(r);
    endfunction

    // =========================================================================
    // Exchange-table model
    // =========================================================================

    function bit [31:0] record_crc(desc_record r, int low, int high, output bit unique_seed);
      bit [31:0] seeds[$];
      cfg_possible(IDX_SEED + r.lane, low, high, seeds);
      unique_seed = (seeds.size() == 1);
      return crc32(seeds[seeds.size() - 1], hash_key(r.word[23:0], r.word[47:24], r.word[63:48]));
    endfunction

    // 0 alive, 1 aged out, 2 either. The epoch phase is not seen at the
    // ports, so a span of E cycles may hold floor(E / P) or one more epoch
    // advance. Two reads of an idle lane lie a fixed pipeline length before
    // their picks, so their distance is exact.
    function int age_state(int lane, int set, int way, int low, int high, bit exact);
      bit [31:0] ages[$];
      int lifetime;
      int period;
      int e_min;
      int e_max;
      int k_min;
      int k_max;
      int first;
      cfg_possible(IDX_AGE, xt_low[lane][set][way], high, ages);
      if (ages.size() != 1) return 2;
      lifetime = int'(ages[0][23:16]);
      period = int'(ages[0][15:0]) + 1;
      if (lifetime == 255) return 0;
      e_min = low - xt_high[lane][set][way];
      e_max = high - xt_low[lane][set][way];
      if (exact && xt_exact[lane][set][way]) begin
        e_min = low - xt_low[lane][set][way];
        e_max = e_min;
      end
      if (e_min < 0) e_min = 0;
      k_min = e_min / period;
      k_max = e_max / period + 1;
      if (k_max - k_min >= 256) return 2;
      first = ((k_min % 256) > lifetime) ? 1 : 0;
      for (int k = k_min + 1; k <= k_max; k++)
        if ((((k % 256) > lifetime) ? 1 : 0) != first) return 2;
      return first;
    endfunction

    function void exchange_step(desc_record r);
      bit [31:0] crc;
      bit unique_seed;
      int low;
      int high;
      int l;
      int set;
      bit [11:0] tag;
      int state [4];
      bit match_sure [4];
      bit match_maybe [4];
      bit free_sure [4];
      bit free_maybe [4];
      bit any_match_sure;
      bit any_free_sure;
      bit loose;
      int chosen;
      string what;
      l = r.lane;
      low = r.acc_core + 3;
      high = r.wmax_core;
      crc = record_crc(r, low, high, unique_seed);
      set = int'(crc[6:0]);
      tag = crc[18:7];
      loose = xt_loose[l][set] || !unique_seed || !r.count_known;
      any_match_sure = 1'b0;
      any_free_sure = 1'b0;
      for (int w = 0; w < 4; w++) begin
        bit same;
        state[w] = xt_valid[l][set][w] ? age_state(l, set, w, low, high, r.exact) : 1;
        same = xt_valid[l][set][w] && xt_tag[l][set][w] == tag && xt_trunk[l][set][w] == r.trunk &&
               xt_member[l][set][w] < r.count;
        match_sure[w]  = same && state[w] == 0;
        match_maybe[w] = same && state[w] != 1;
        free_sure[w]   = !xt_valid[l][set][w] || state[w] == 1;
        free_maybe[w]  = !xt_valid[l][set][w] || state[w] != 0;
        if (match_sure[w]) any_match_sure = 1'b1;
        if (free_sure[w]) any_free_sure = 1'b1;
      end
      what = "";
      chosen = -1;

      case (r.flag)
        FLAG_HIT: begin
          for (int w = 0; w < 4 && chosen < 0; w++)
            if (match_maybe[w] && xt_member[l][set][w] == r.member) chosen = w;
          if (chosen < 0) begin
            what = "hit on an exchange that the table does not hold bound to that member";
            for (int w = 0; w < 4 && chosen < 0; w++) if (free_maybe[w]) chosen = w;
            if (chosen < 0) chosen = 0;
            xt_tag[l][set][chosen] = tag;
            xt_trunk[l][set][chosen] = r.trunk;
            xt_member[l][set][chosen] = r.member;
            xt_frames[l][set][chosen] = 0;
          end
          xt_valid[l][set][chosen] = 1'b1;
          xt_low[l][set][chosen] = low;
          xt_high[l][set][chosen] = high;
          xt_exact[l][set][chosen] = r.exact;
          if (xt_frames[l][set][chosen] < 31) xt_frames[l][set][chosen] = xt_frames[l][set][chosen] + 1;
        end
        FLAG_BOUND: begin
          if (any_match_sure) what = "bound, but the exchange is in the table";
          for (int w = 0; w < 4 && chosen < 0; w++) if (free_maybe[w]) chosen = w;
          if (chosen < 0) begin
            what = "bound, but the set has no free way";
            chosen = 0;
          end else if (!free_sure[chosen]) begin
            xt_loose[l][set] = 1'b1;
            xt_loose_events = xt_loose_events + 1;
          end
          xt_valid[l][set][chosen] = 1'b1;
          xt_tag[l][set][chosen] = tag;
          xt_trunk[l][set][chosen] = r.trunk;
          xt_member[l][set][chosen] = r.member;
          xt_frames[l][set][chosen] = 1;
          xt_low[l][set][chosen] = low;
          xt_high[l][set][chosen] = high;
          xt_exact[l][set][chosen] = r.exact;
        end
        default: begin
          if (any_match_sure) what = "static, but the exchange is in the table";
          else if (any_free_sure) what = "static, but the set has a free way";
          if (r.count_known && r.member != static_member(crc, r.count))
            fail($sformatf("lane %0d handle %0d: static member %0d, the static hash gives %0d (crc %h, %0d members)",
                           l, r.dec[8:0], r.member, static_member(crc, r.count), crc, r.count));
        end
      endcase

      if (what != "") begin
        if (loose) xt_loose_events = xt_loose_events + 1;
        else fail($sformatf("lane %0d handle %0d set %0d tag %h trunk %0d: %s (decision %h)",
                            l, r.dec[8:0], set, tag, r.trunk, what, r.dec));
        xt_loose[l][set] = 1'b1;
      end
    endfunction

    function void check_static_alone(desc_record r, int low, int high);
      bit [31:0] crc;
      bit unique_seed;
      crc = record_crc(r, low, high, unique_seed);
      if (unique_seed && r.count_known && r.member != static_member(crc, r.count))
        fail($sformatf("lane %0d handle %0d: static member %0d, the static hash gives %0d",
                       r.lane, r.dec[8:0], r.member, static_member(crc, r.count)));
    endfunction

    // Debug-read words of one set (tables 2 lane and 2 lane + 1).
    function void compare_xt_set(int lane, int set, bit [63:0] word_a, bit [63:0] word_b);
      bit [63:0] words [2];
      if (xt_loose[lane][set]) return;
      words[0] = word_a;
      words[1] = word_b;
      for (int w = 0; w < 4; w++) begin
        bit [31:0] e;
        e = words[w / 2][32 * (w % 2) +: 32];
        if (e[0] != xt_valid[lane][set][w]) begin
          fail($sformatf("xt%0d set %0d way %0d: valid %0b, expected %0b (entry %h)",
                         lane, set, w, e[0], xt_valid[lane][set][w], e));
        end else if (e[0]) begin
          if (e[12:1] != xt_tag[lane][set][w] || int'(e[16:13]) != xt_trunk[lane][set][w] ||
              int'(e[18:17]) != xt_member[lane][set][w] || int'(e[31:27]) != xt_frames[lane][set][w])
            fail($sformatf("xt%0d set %0d way %0d: entry %h, expected tag %h trunk %0d member %0d frames %0d",
                           lane, set, w, e, xt_tag[lane][set][w], xt_trunk[lane][set][w],
                           xt_member[lane][set][w], xt_frames[lane][set][w]));
        end
      end
    endfunction

    // =========================================================================
    // Credit
    // =========================================================================

    function int saturate(int value);
      if (value > 127) return 127;
      if (value < -128) return -128;
      return value;
    endfunction

    function int most_credit(int view[4], int count);
      int best;
      best = 0;
      for (int m = 1; m < count; m++)
        if (view[m] > view[best]) best = m;
      return best;
    endfunction

    // Member choice of every bound and frame decision since the last
    // checkpoint. Returns and other-lane debits whose order against the pick
    // cannot be told from the ports are tried both ways.
    function void check_credit_choices();
      for (int i = checkpoint_first; i < records.size(); i++) begin
        desc_record r;
        int view [4];
        int amb_delta [$][4];
        int low;
        int high;
        int n;
        bit [3:0] possible;
        r = records[i];
        if (!r.decided || r.detached || r.skip_credit) continue;
        if (r.flag != FLAG_BOUND && r.flag != FLAG_FRAME) continue;
        if (credit_unknown[r.row] || !r.count_known) begin
          if (r.strict) fail($sformatf("bench: lane %0d handle %0d: credit of row %0d not known in a timed case",
                                       r.lane, r.dec[8:0], r.row));
          credit_skipped = credit_skipped + 1;
          continue;
        end
        low = r.acc_core + 3;
        high = r.wmax_core;
        for (int m = 0; m < 4; m++) view[m] = credit_base[r.row][m];
        amb_delta.delete();
        foreach (credit_returns[r.row][k]) begin
          credit_event e;
          e = credit_returns[r.row][k];
          if (e.acc_core + RETURN_WINDOW < low) begin
            for (int m = 0; m < 4; m++) view[m] = view[m] + e.counts[m];
          end else if (e.acc_core + 3 <= high) begin
            int d [4];
            for (int m = 0; m < 4; m++) d[m] = e.counts[m];
            amb_delta.push_back(d);
          end
        end
        foreach (credit_debits[r.row][k]) begin
          desc_record e;
          e = records[credit_debits[r.row][k]];
          if (e.id == r.id || !e.decided) continue;
          if (e.lane == r.lane) begin
            if (e.seq < r.seq) view[e.member] = view[e.member] - 1;
          end else if (e.exact && r.exact) begin
            if (e.acc_core < r.acc_core) view[e.member] = view[e.member] - 1;
          end else begin
            int e_low;
            int e_high;
            e_low = e.acc_core + 3;
            e_high = e.wmax_core;
            if (e_high < low) view[e.member] = view[e.member] - 1;
            else if (e_low <= high) begin
              int d [4];
              for (int m = 0; m < 4; m++) d[m] = (m == e.member) ? -1 : 0;
              amb_delta.push_back(d);
            end
          end
        end
        n = amb_delta.size();
        if (r.strict) begin
          credit_strict = credit_strict + 1;
          if (n != 0)
            fail($sformatf("bench: lane %0d handle %0d has %0d open credit events in a timed case",
                           r.lane, r.dec[8:0], n));
        end
        if (n > AMBIGUOUS_MAX) begin
          credit_skipped = credit_skipped + 1;
          credit_skipped_open = credit_skipped_open + 1;
          continue;
        end
        possible = '0;
        for (int mask = 0; mask < (1 << n); mask++) begin
          int v [4];
          for (int m = 0; m < 4; m++) v[m] = view[m];
          for (int k = 0; k < n; k++)
            if (mask & (1 << k))
              for (int m = 0; m < 4; m++) v[m] = v[m] + amb_delta[k][m];
          for (int m = 0; m < 4; m++) v[m] = saturate(v[m]);
          possible[most_credit(v, r.count)] = 1'b1;
        end
        credit_checked = credit_checked + 1;
        if (!possible[r.member])
          fail($sformatf("lane %0d handle %0d row %0d: %s member %0d, but most credit gives %b (view %0d %0d %0d %0d, %0d open events)",
                         r.lane, r.dec[8:0], r.row, flag_name(r.flag), r.member, possible,
                         view[0], view[1], view[2], view[3], n));
      end
    endfunction

    // Folds the events since the last checkpoint into the base credit. A
    // member whose changes had both signs and touched a limit is not known.
    function void fold_credit();
      for (int row = 0; row < 128; row++) begin
        int plus [4];
        int minus [4];
        for (int m = 0; m < 4; m++) begin
          plus[m] = 0;
          minus[m] = 0;
        end
        foreach (credit_returns[row][k])
          for (int m = 0; m < 4; m++) plus[m] = plus[m] + credit_returns[row][k].counts[m];
        foreach (credit_debits[row][k]) begin
          desc_record e;
          e = records[credit_debits[row][k]];
          if (e.decided) minus[e.member] = minus[e.member] + 1;
        end
        for (int m = 0; m < 4; m++) begin
          if (plus[m] != 0 && minus[m] != 0 &&
              (credit_base[row][m] + plus[m] > 127 || credit_base[row][m] - minus[m] < -128))
            credit_unknown[row] = 1'b1;
          credit_base[row][m] = saturate(credit_base[row][m] + plus[m] - minus[m]);
        end
        credit_returns[row].delete();
        credit_debits[row].delete();
      end
      checkpoint_first = records.size();
    endfunction

    // Credit bytes of one debug-read row against the folded model.
    function void compare_credit_row(int row, bit [63:0] word);
      if (credit_unknown[row]) begin
        for (int m = 0; m < 4; m++) credit_base[row][m] = int'($signed(word[16*m +: 8]));
        credit_unknown[row] = 1'b0;
        credit_touched[row] = 1'b0;
        return;
      end
      for (int m = 0; m < 4; m++) begin
        int stored;
        stored = int'($signed(word[16*m +: 8]));
        if (stored != credit_base[row][m])
          fail($sformatf("credit row %0d (trunk %0d vc %0d) member %0d is %0d, returns minus decisions give %0d",
                         row, row / 8, row % 8, m, stored, credit_base[row][m]));
      end
      credit_touched[row] = 1'b0;
    endfunction

    // =========================================================================
    // Counters
    // =========================================================================

    function int expected_counter(bit [11:0] addr);
      if (addr == REG_CRD_WORDS) return count_crd;
      if (addr >= 12'h0C0 && addr < 12'h100) return count_port[int'((addr - 12'h0C0) >> 2)];
      return count_lane[int'((addr - 12'h040) >> 5)][int'(((addr - 12'h040) >> 2) & 7)];
    endfunction

    function void counters_cleared();
      for (int l = 0; l < 2; l++) for (int i = 0; i < 8; i++) count_lane[l][i] = 0;
      for (int p = 0; p < 16; p++) count_port[p] = 0;
      count_crd = 0;
      counters_known = 1'b1;
    endfunction

    // =========================================================================
    // Outstanding descriptors, deadlines and resets
    // =========================================================================

    function int outstanding(bit include_drop = 1'b0);
      int n;
      n = 0;
      for (int l = 0; l < 2; l++)
        for (int k = lane_head[l]; k < lane_order[l].size(); k++) begin
          desc_record r;
          r = records[lane_order[l][k]];
          if (!r.decided && (include_drop || !r.may_drop)) n = n + 1;
        end
      return n;
    endfunction

    function void list_outstanding();
      int shown;
      shown = 0;
      for (int l = 0; l < 2; l++)
        for (int k = lane_head[l]; k < lane_order[l].size(); k++) begin
          desc_record r;
          r = records[lane_order[l][k]];
          if (!r.decided && shown < 8) begin
            shown = shown + 1;
            $display("  outstanding: lane %0d handle %0d accepted at core edge %0d, word %h",
                     l, r.word[95:87], r.acc_core, r.word);
          end
        end
    endfunction

    function void loosen_set(desc_record r, int now_core);
      bit unique_seed;
      bit [31:0] crc;
      crc = record_crc(r, r.acc_core + 3, now_core, unique_seed);
      xt_loose[r.lane][int'(crc[6:0])] = 1'b1;
    endfunction

    // Takes every undecided descriptor out of the in-order models.
    function void detach_all(int now_core);
      for (int l = 0; l < 2; l++) begin
        for (int k = lane_head[l]; k < lane_order[l].size(); k++) begin
          desc_record r;
          r = records[lane_order[l][k]];
          if (!r.decided) begin
            r.detached = 1'b1;
            loosen_set(r, now_core);
          end
        end
        advance(l);
      end
    endfunction

    function void check_deadlines(int now_core);
      for (int l = 0; l < 2; l++)
        for (int k = lane_head[l]; k < lane_order[l].size(); k++) begin
          desc_record r;
          r = records[lane_order[l][k]];
          if (!r.decided && !r.may_drop && r.deadline > 0 && now_core - r.acc_core > r.deadline) begin
            fail($sformatf("lane %0d handle %0d: no decision %0d core cycles after it was taken",
                           l, r.word[95:87], now_core - r.acc_core));
            r.deadline = 0;
          end
        end
    endfunction

    // At a reset of the core or port domain every outstanding descriptor may
    // be lost. After the reset none of them may give a decision any more,
    // because both resets clear the lanes and all five FIFOs.
    function void reset_begin();
      for (int l = 0; l < 2; l++)
        for (int k = lane_head[l]; k < lane_order[l].size(); k++) begin
          desc_record r;
          r = records[lane_order[l][k]];
          if (!r.decided) r.may_drop = 1'b1;
        end
    endfunction

    function void reset_end(bit core, int now_core);
      for (int l = 0; l < 2; l++) begin
        for (int k = lane_head[l]; k < lane_order[l].size(); k++) begin
          desc_record r;
          r = records[lane_order[l][k]];
          if (!r.decided && r.may_drop) begin
            by_handle[l][int'(r.word[95:87])] = -1;
            if (!core) loosen_set(r, now_core);
            r.detached = 1'b1;
          end
        end
        advance(l);
      end
      if (core) begin
        core_reset_state();
        checkpoint_first = records.size();
      end else begin
        counters_known = 1'b0;
        for (int row = 0; row < 128; row++) credit_unknown[row] = 1'b1;
      end
    endfunction

    function void summary();
      $display("SUMMARY %s: %0d descriptors, %0d decisions, %0d latency samples (bound max %0d), %0d credit choices checked, %0d skipped (%0d for open events), %0d loose exchange events, %0d open",
               test_name, records.size(), decisions_total, latency_samples, latency_max,
               credit_checked, credit_skipped, credit_skipped_open, xt_loose_events, outstanding());
      if (late_checked > 0)
        $display("SUMMARY %s: %0d release bounds checked (%0d held, %0d with a binding time of the other lane), latest release %0d core cycles from its bound (margin %0d)",
                 test_name, late_checked, late_held, late_cross, late_excess_max, LATE_MARGIN);
      if (follow_checked > 0)
        $display("SUMMARY %s: %0d frames checked to leave in the port cycle after the frame ahead of them",
                 test_name, follow_checked);
      if (slot_bound_used > 0)
        $display("SUMMARY %s: %0d release bounds set by the word ahead in the release slot",
                 test_name, slot_bound_used);
      if (credit_strict > 0)
        $display("SUMMARY %s: %0d timed member choices checked without open events", test_name, credit_strict);
    endfunction

    // =========================================================================
    // Sustained workload
    // =========================================================================

    // Each lane takes its eight ingress ports in turn. A port sends single
    // frames of eight open exchanges and replaces one with a new exchange in
    // a quarter of its frames. The transmit side starts every member at 32
    // credits and returns one credit per routed decision 40 port cycles after
    // it left, one row per word. With wl_continue_permille above 0 a port
    // sends runs of frames of one exchange, of geometric length, as Fibre
    // Channel sequences do. At 0 no draw is made for it, so the default
    // workload keeps its random stream.
    bit        workload_active;
    int        wl_vcs;
    int        wl_domains;
    int        wl_domain_base;
    int        wl_continue_permille;
    exchange_t wl_pool [2][8][8];
    int        wl_run_index [2][8];
    int        wl_run_left [2][8];
    int        wl_turn [2];
    int        wl_sent [2];
    int        wl_owed [128][4];
    bit        wl_listed [128];
    int        wl_order [$];
    int        wl_due_port [$];
    int        wl_due_row [$];
    int        wl_due_member [$];

    function exchange_t wl_new_exchange();
      exchange_t e;
      e.s_id  = 24'(rand32());
      e.d_id  = {8'(wl_domain_base + rand_range(0, wl_domains - 1)), 16'(rand32())};
      e.ox_id = 16'(rand32());
      e.vc    = rand_range(0, wl_vcs - 1);
      return e;
    endfunction

    // domains limits the exchanges to domain_base and the next domains - 1;
    // with fewer than 256 the first frames are not set aside for the latency
    // bound.
    function void workload_init(int vcs, int domains = 256, int domain_base = 0,
                                int continue_permille = 0);
      wl_vcs = vcs;
      wl_domains = domains;
      wl_domain_base = domain_base;
      wl_continue_permille = continue_permille;
      for (int l = 0; l < 2; l++) begin
        wl_turn[l] = 0;
        wl_sent[l] = (domains < 256) ? WL_FIRST_CHECKED : 0;
        for (int p = 0; p < 8; p++) begin
          wl_run_left[l][p] = 0;
          wl_run_index[l][p] = 0;
          for (int k = 0; k < 8; k++) wl_pool[l][p][k] = wl_new_exchange();
        end
      end
      wl_order.delete();
      wl_due_port.delete();
      wl_due_row.delete();
      wl_due_member.delete();
      for (int row = 0; row < 128; row++) begin
        for (int m = 0; m < 4; m++) wl_owed[row][m] = 32;
        wl_listed[row] = 1'b1;
        wl_order.push_back(row);
      end
    endfunction

    // The first frames of each lane go to rows of their own, so that they
    // meet no contention and no deskew hold and their latency can be bounded.
    function ing_item workload_descriptor(int lane);
      exchange_t e;
      int port;
      int index;
      ing_item item;
      port = wl_turn[lane];
      wl_turn[lane] = (wl_turn[lane] + 1) % 8;
      if (wl_sent[lane] < WL_FIRST_CHECKED) begin
        e.s_id  = 24'(rand32());
        e.d_id  = {8'(16 * rand_range(0, 15) + wl_sent[lane]), 16'(rand32())};
        e.ox_id = 16'(rand32());
        e.vc    = (lane == 0) ? 0 : wl_vcs / 2;
      end else if (wl_run_left[lane][port] > 0) begin
        wl_run_left[lane][port] = wl_run_left[lane][port] - 1;
        e = wl_pool[lane][port][wl_run_index[lane][port]];
      end else begin
        index = rand_range(0, 7);
        if (rand_percent(25)) wl_pool[lane][port][index] = wl_new_exchange();
        e = wl_pool[lane][port][index];
        if (wl_continue_permille > 0) begin
          wl_run_index[lane][port] = index;
          while (rand_range(0, 999) < wl_continue_permille)
            wl_run_left[lane][port] = wl_run_left[lane][port] + 1;
        end
      end
      item = make_item(lane, e, 0, wl_sent[lane] < WL_FIRST_CHECKED, 1'b0, lane * 8 + port, -1, -1);
      item.deadline = 0;
      wl_sent[lane] = wl_sent[lane] + 1;
      return item;
    endfunction

    function void workload_departed(desc_record r);
      wl_due_port.push_back(r.dec_port + WL_RETURN_DELAY);
      wl_due_row.push_back(r.row);
      wl_due_member.push_back(r.member);
    endfunction

    function bit workload_credit(int port_now, output crd_item item);
      int row;
      int counts [4];
      bit rest;
      item.word = '0;
      item.gap = 0;
      while (wl_due_port.size() > 0 && wl_due_port[0] <= port_now) begin
        int member;
        row = wl_due_row.pop_front();
        member = wl_due_member.pop_front();
        wl_owed[row][member] = wl_owed[row][member] + 1;
        void'(wl_due_port.pop_front());
        if (!wl_listed[row]) begin
          wl_listed[row] = 1'b1;
          wl_order.push_back(row);
        end
      end
      if (wl_order.size() == 0) return 1'b0;
      row = wl_order.pop_front();
      rest = 1'b0;
      for (int m = 0; m < 4; m++) begin
        counts[m] = (wl_owed[row][m] > 255) ? 255 : wl_owed[row][m];
        wl_owed[row][m] = wl_owed[row][m] - counts[m];
        if (wl_owed[row][m] != 0) rest = 1'b1;
      end
      if (rest) wl_order.push_back(row);
      else wl_listed[row] = 1'b0;
      item.word = credit_word(row / 8, row % 8, counts);
      return 1'b1;
    endfunction

    function bit workload_owes();
      return (wl_order.size() != 0 || wl_due_port.size() != 0);
    endfunction

  endclass
