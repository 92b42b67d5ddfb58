// =============================================================================
// tb_tests_config.svh
// Configuration port, register map and debug-read tests
// =============================================================================

  // ===========================================================================
  // Register map and slave
  // ===========================================================================

  task automatic axi_register_map();
    bit [11:0] unmapped [12];
    bit [31:0] value;
    bit same;

    info("reset values");
    model.expect_value(REG_ID, ID_VALUE);
    model.expect_value(REG_STATUS, 32'h0, 32'h3);
    model.expect_value(REG_HASH_SEED0, 32'h0);
    model.expect_value(REG_HASH_SEED1, 32'h0);
    model.expect_value(REG_AGE_CTRL, AGE_CTRL_RESET);
    model.expect_value(REG_DBG_DATA_LO, 32'h0);
    model.expect_value(REG_DBG_DATA_HI, 32'h0);
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 8; i++) model.expect_value(lane_counter_addr(l, i), 32'h0);
    for (int p = 0; p < 16; p++) model.expect_value(port_counter_addr(p), 32'h0);
    model.expect_value(REG_CRD_WORDS, 32'h0);
    for (int t = 0; t < 16; t++) begin
      model.expect_value(trunk_cfg_addr(t), 32'h0);
      model.expect_value(trunk_ports_addr(t), 32'h0);
    end
    for (int d = 0; d < 256; d++) model.expect_value(route_addr(d), 32'h0);

    info("unmapped addresses");
    unmapped = '{12'h024, 12'h030, 12'h03C, 12'h084, 12'h0A0, 12'h0BC,
                 12'h180, 12'h2F0, 12'h3FC, 12'h800, 12'hA04, 12'hFFC};
    foreach (unmapped[i]) model.expect_value(unmapped[i], 32'h0);

    info("read-write fields");
    model.write(REG_HASH_SEED0, 32'hFFFF_FFFF);
    model.write(REG_HASH_SEED1, 32'hA5C3_0F96);
    model.write(REG_AGE_CTRL, 32'hFFFF_FFFF);
    model.write(trunk_cfg_addr(5), 32'hFFFF_FFFF);
    model.write(trunk_ports_addr(5), 32'hFFFF_FFFF);
    model.write(route_addr(77), 32'hFFFF_FFFF);
    model.expect_value(REG_HASH_SEED0, 32'hFFFF_FFFF);
    model.expect_value(REG_HASH_SEED1, 32'hA5C3_0F96);
    model.expect_value(REG_AGE_CTRL, 32'h00FF_FFFF);
    model.expect_value(trunk_cfg_addr(5), 32'h017F_FFFF);
    model.expect_value(trunk_ports_addr(5), 32'h00FF_FFFF);
    model.expect_value(route_addr(77), 32'h0000_001F);

    info("writes to read-only and unmapped addresses");
    model.write(REG_ID, 32'h0);
    model.write(REG_STATUS, 32'hFFFF_FFFF);
    model.write(REG_DBG_DATA_LO, 32'hFFFF_FFFF);
    model.write(REG_DBG_DATA_HI, 32'hFFFF_FFFF);
    model.write(lane_counter_addr(0, CNT_DESC), 32'h1234);
    model.write(lane_counter_addr(1, CNT_STALL), 32'h1234);
    model.write(REG_CRD_WORDS, 32'h55);
    model.write(port_counter_addr(3), 32'h66);
    model.write(12'h800, 32'h5A5A_5A5A);
    model.write(12'hC04, 32'h0000_0013);
    model.write(12'h904, 32'h0000_0013);
    model.write(12'h084, 32'h5A5A_5A5A);
    model.write(12'hFFC, 32'h5A5A_5A5A);
    model.expect_value(REG_ID, ID_VALUE);
    model.expect_value(REG_STATUS, 32'h0, 32'h3);
    model.expect_value(REG_DBG_DATA_LO, 32'h0);
    model.expect_value(REG_DBG_DATA_HI, 32'h0);
    model.expect_value(lane_counter_addr(0, CNT_DESC), 32'h0);
    model.expect_value(lane_counter_addr(1, CNT_STALL), 32'h0);
    model.expect_value(REG_CRD_WORDS, 32'h0);
    model.expect_value(port_counter_addr(3), 32'h0);
    model.expect_value(route_addr(0), 32'h0);
    model.expect_value(route_addr(1), 32'h0);
    model.expect_value(route_addr(65), 32'h0);
    model.expect_value(REG_HASH_SEED0, 32'hFFFF_FFFF);
    model.expect_value(12'h800, 32'h0);
    model.expect_value(12'hFFC, 32'h0);

    info("byte strobes and address bits 1:0");
    model.write(trunk_ports_addr(3), 32'h0);
    model.write(trunk_ports_addr(3), 32'hFFFF_FFFF, 4'b0101);
    model.expect_value(trunk_ports_addr(3), 32'h00FF_00FF);
    model.write(trunk_ports_addr(3), 32'h1234_5678, 4'b0000);
    model.expect_value(trunk_ports_addr(3), 32'h00FF_00FF);
    model.write(trunk_ports_addr(3), 32'h0012_3456, 4'b0010);
    model.expect_value(trunk_ports_addr(3), 32'h00FF_34FF);
    model.write(route_addr(9), 32'hFFFF_FFFF, 4'b0010);
    model.expect_value(route_addr(9), 32'h0);
    model.write(route_addr(9), 32'hFFFF_FFFF, 4'b0001);
    model.expect_value(route_addr(9), 32'h1F);
    model.write(route_addr(2) + 12'h3, 32'h13);
    model.expect_value(route_addr(2), 32'h13);
    model.expect_value(route_addr(2) + 12'h1, 32'h13);
    model.write(REG_HASH_SEED1, 32'hFFFF_FFFF, 4'b1000);
    model.expect_value(REG_HASH_SEED1, 32'hFFC3_0F96);

    info("address and data presented apart");
    axi_write_split(route_addr(3), 32'h14, 1'b1, 3);
    axi_write_split(route_addr(4), 32'h15, 1'b0, 4);
    model.expect_value(route_addr(3), 32'h14);
    model.expect_value(route_addr(4), 32'h15);

    info("response back-pressure");
    axi_bready_percent = 30;
    axi_rready_percent = 30;
    for (int d = 100; d < 120; d++) model.write(route_addr(d), 32'(d % 32));
    for (int d = 100; d < 120; d++) model.expect_value(route_addr(d), 32'(d % 32));
    axi_sync();
    axi_bready_percent = 100;
    axi_rready_percent = 100;

    info("write and read of one register together");
    model.write(route_addr(5), 32'h11);
    axi_together(route_addr(5), 32'h12, route_addr(5), value, same);
    if (!same) fail("write and read presented together were not taken at one edge");
    if (value != 32'h11) fail($sformatf("read together with a write returns %h, expected the old 11", value));
    model.expect_value(route_addr(5), 32'h12);
    axi_together(route_addr(6), 32'h0A, REG_ID, value, same);
    if (value != ID_VALUE) fail("ID read together with another write is wrong");

    // leave the map as the traffic tests expect it
    model.write(REG_HASH_SEED0, 32'h0);
    model.write(REG_HASH_SEED1, 32'h0);
    model.write(REG_AGE_CTRL, AGE_CTRL_RESET);
    model.write(trunk_cfg_addr(5), 32'h0);
    model.write(trunk_ports_addr(5), 32'h0);
    model.write(trunk_ports_addr(3), 32'h0);
    for (int d = 0; d < 128; d++) model.write(route_addr(d), 32'h0);
  endtask

  // ===========================================================================
  // Counters
  // ===========================================================================

  task automatic axi_counters();
    exchange_t e;
    bit [31:0] value;
    bit [31:0] last;

    info("counters and CNT_CLEAR");
    model.trunk_simple(0, 0, 4, 8, 12, 4, 1'b1);
    model.trunk_simple(1, 0, 4, 8, 12, 3, 1'b0);
    model.set_route(0, 0);
    model.set_route(1, 1);
    for (int k = 0; k < 12; k++) begin
      e = model.make_exchange(k % 2, k % 3, k % 8);
      model.send(k % 2, e, 1);
      model.send(k % 2, e, 1, 1'b0, 1'b0, ((k + 1) % 2) * 8 + k % 8);
    end
    model.credit(0, 1, 1, 2, 3, 4, 5);
    checkpoint();

    model.write(REG_CNT_CLEAR, 32'hFFFF_FFFF, 4'b0000);
    axi_sync();
    cfg_cycles(4);
    check_counters();
    model.write(REG_CNT_CLEAR, 32'h0100_0000, 4'b1000);
    axi_sync();
    cfg_cycles(4);
    model.counters_cleared();
    check_counters();
    for (int l = 0; l < 2; l++) model.expect_value(lane_counter_addr(l, CNT_STALL), 32'h0);

    // counters read during traffic never fall
    model.workload_init(8, 2, 0);
    model.workload_active = 1'b1;
    ing_source[0] = 1'b1;
    ing_source[1] = 1'b1;
    for (int k = 0; k < 20; k++) begin
      axi_read(lane_counter_addr(k % 2, CNT_DESC), value);
      axi_read(lane_counter_addr(k % 2, CNT_DESC), last);
      if (last < value) fail("DESC counter fell during traffic");
    end
    workload_stop();
    checkpoint();
  endtask

  // ===========================================================================
  // Writes that meet lane reads
  // ===========================================================================

  // ROUTE20 swaps between trunks 3 and 12 (no common bit), TRUNK_PORTS12
  // between two patterns with no common bit, TRUNK_CFG3 between 2 and 4
  // members. Every decision must match one whole version of each register.
  task automatic axi_meets_lanes();
    int offsets [4];
    int ports_a [4];
    int ports_b [4];
    bit [31:0] pattern_a;
    bit [31:0] pattern_b;

    info("AXI writes against lane reads");
    offsets[0] = 0;
    offsets[1] = 9;
    offsets[2] = 18;
    offsets[3] = 27;
    for (int m = 0; m < 4; m++) begin
      ports_a[m] = 6'h15 ^ m;
      ports_b[m] = (6'h15 ^ m) ^ 6'h3F;
    end
    model.set_trunk(3, 0, 9, 18, 27, 4, 1'b1, ports_a[0], ports_a[1], ports_a[2], ports_a[3]);
    model.set_trunk(12, 0, 9, 18, 27, 4, 1'b1, ports_a[0], ports_a[1], ports_a[2], ports_a[3]);
    pattern_a = '0;
    pattern_b = '0;
    for (int m = 0; m < 4; m++) begin
      pattern_a[6*m +: 6] = 6'(ports_a[m]);
      pattern_b[6*m +: 6] = 6'(ports_b[m]);
    end
    model.set_route(20, 3);
    model.set_route(21, 12);
    model.set_route(22, 3);

    model.workload_init(8, 3, 20);
    model.workload_active = 1'b1;
    ing_source[0] = 1'b1;
    ing_source[1] = 1'b1;
    crd_source = 1'b1;
    set_ready(0, READY_RANDOM, 80);
    set_ready(1, READY_RANDOM, 90);
    for (int k = 0; k < 40; k++) begin
      model.set_route(20, (k % 2 == 0) ? 12 : 3);
      model.write(trunk_ports_addr(12), (k % 2 == 0) ? pattern_b : pattern_a);
      model.write(trunk_cfg_addr(3), trunk_cfg_value(offsets, (k % 2 == 0) ? 2 : 4, 1'b1));
      axi_sync();
      cfg_cycles(model.rand_range(0, 7));
    end
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    workload_stop();
    checkpoint();
  endtask

  // ===========================================================================
  // Table debug read
  // ===========================================================================

  task automatic axi_debug_reads();
    bit [63:0] word;
    bit [63:0] word_a;
    bit [63:0] word_b;
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    bit same;
    int reached;

    info("table debug reads against lookups");
    model.trunk_simple(0, 0, 31, 15, 7, 4, 1'b1);
    model.trunk_simple(1, 0, 31, 10, 20, 4, 1'b0);
    model.set_route(0, 0);
    model.set_route(1, 1);
    model.workload_init(8, 2, 0);
    model.workload_active = 1'b1;
    ing_source[0] = 1'b1;
    ing_source[1] = 1'b1;
    crd_source = 1'b1;
    for (int k = 0; k < 30; k++) dbg_read(k % 5, model.rand_range(0, 127), word);
    workload_stop();
    checkpoint();
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 6; k++) check_xt_set(l, model.rand_range(0, 127));

    // DBG_CTRL written while dbg_busy is 1 is ignored. STATUS is read in the
    // cycle of the second write, which gives the busy bit that the write met.
    info("DBG_CTRL while dbg_busy");
    model.credit(4, 2, 1, 2, 3, 4);
    model.credit(4, 3, 9, 8, 7, 6);
    checkpoint();
    dbg_read(TABLE_CREDIT, 4 * 8 + 2, word_a);
    dbg_read(TABLE_CREDIT, 4 * 8 + 3, word_b);
    if (word_a == word_b) fail("debug rows for the busy test do not differ");
    reached = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int polls;
      model.write(REG_DBG_CTRL, (32'(TABLE_CREDIT) << 8) | 32'(4 * 8 + 2));
      axi_together(REG_DBG_CTRL, (32'(TABLE_CREDIT) << 8) | 32'(4 * 8 + 3), REG_STATUS, status, same);
      polls = 0;
      do begin
        axi_read(REG_STATUS, low);
        polls = polls + 1;
      end while (low[1] && polls < 100);
      axi_read(REG_DBG_DATA_LO, low);
      axi_read(REG_DBG_DATA_HI, high);
      word = {high, low};
      if (same && status[1]) begin
        reached = reached + 1;
        if (word != word_a)
          fail($sformatf("DBG_CTRL written while dbg_busy was not ignored: %h, expected %h", word, word_a));
      end else if (word != word_b) begin
        fail($sformatf("DBG_CTRL written after the first read finished gave %h, expected %h", word, word_b));
      end
    end
    if (reached == 0)
      note("a DBG_CTRL write never met dbg_busy 1 outside the sweep in 8 attempts");
    else info($sformatf("DBG_CTRL met dbg_busy in %0d of 8 attempts", reached));

    // During the sweep after rst_core_n a debug read waits as a request, so
    // dbg_busy stays 1 long enough for a second DBG_CTRL to meet it. The
    // second must be ignored: one read is made after the sweep, of the
    // cleared table, and dbg_busy clears.
    info("DBG_CTRL while dbg_busy during the sweep");
    after_port_edge();
    reset_pulse(1'b1, 1'b0, 1'b0);
    axi_write(REG_DBG_CTRL, (32'(TABLE_CREDIT) << 8) | 32'(4 * 8 + 2));
    axi_read(REG_STATUS, status);
    if (!status[1]) fail($sformatf("STATUS %h: dbg_busy is 0 with a debug read waiting for the sweep", status));
    axi_together(REG_DBG_CTRL, (32'h0 << 8) | 32'h5, REG_STATUS, low, same);
    if (!(same && low[1])) fail("the second DBG_CTRL did not meet dbg_busy during the sweep");
    wait_ready();
    axi_expect(REG_STATUS, 32'h0, 32'h3);
    axi_expect(REG_DBG_DATA_LO, 32'h0);
    axi_expect(REG_DBG_DATA_HI, 32'h0);
    axi_sync();
  endtask

  // ===========================================================================
  // Read-back of every read-write register
  // ===========================================================================

  function automatic void rw_addresses(ref bit [11:0] list[$]);
    list.delete();
    list.push_back(REG_HASH_SEED0);
    list.push_back(REG_HASH_SEED1);
    list.push_back(REG_AGE_CTRL);
    for (int t = 0; t < 16; t++) begin
      list.push_back(trunk_cfg_addr(t));
      list.push_back(trunk_ports_addr(t));
    end
    for (int d = 0; d < 256; d++) list.push_back(route_addr(d));
  endfunction

  // Each byte is written with a new value and left unwritten at least once,
  // and the reserved bits must read 0. The expected value is kept here from
  // the register map, apart from the bench's register model.
  task automatic axi_register_readback();
    bit [11:0] list [$];
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] mask;
    bit [31:0] flip;
    bit [3:0]  strobe;

    info("read-back of every RW register with full and partial strobes");
    rw_addresses(list);
    foreach (list[i]) begin
      mask = cfg_mask(cfg_index(list[i]));
      data = model.rand32();
      value = data & mask;
      model.write(list[i], data);
      model.expect_value(list[i], value);
      model.write(list[i], ~data, 4'b0101);
      value = strobe_merge(value, ~data, 4'b0101) & mask;
      model.expect_value(list[i], value);
      flip = 32'h0101_0101 | model.rand32();
      model.write(list[i], data ^ flip, 4'b1010);
      value = strobe_merge(value, data ^ flip, 4'b1010) & mask;
      model.expect_value(list[i], value);
      strobe = 4'(model.rand_range(1, 14));
      data = model.rand32();
      model.write(list[i], data, strobe);
      value = strobe_merge(value, data, strobe) & mask;
      model.expect_value(list[i], value);
    end
    axi_sync();

    info("reset values after rst_cfg_n");
    foreach (list[i]) model.write(list[i], model.rand32() | 32'h0101_0101);
    axi_sync();
    after_port_edge();
    reset_pulse(1'b0, 1'b0, 1'b1);
    wait_cfg_ready();
    foreach (list[i]) model.expect_value(list[i], cfg_reset_value(cfg_index(list[i])));
    axi_sync();
  endtask

  // ===========================================================================
  // Every domain routed
  // ===========================================================================

  // Four route patterns over all 256 domains, sent on both lanes. Patterns
  // 1 and 3 complement the trunks of 0 and 2, so every route bit of every
  // domain is seen at 0 and at 1, and 2 and 3 complement their valid bits.
  // Every trunk has members and offsets 0, so a decision is no_route only
  // by its route.
  function automatic bit [4:0] route_pattern(int pattern, int domain);
    bit [3:0] first;
    bit [3:0] second;
    bit       valid;
    first = 4'((domain + (domain >> 4)) % 16);
    second = 4'((7 * domain + 3 * (domain >> 4)) % 16);
    valid = 1'(domain ^ (domain >> 4));
    case (pattern)
      0:       return {1'b1, first};
      1:       return {1'b1, ~first};
      2:       return {valid, second};
      default: return {~valid, ~second};
    endcase
  endfunction

  task automatic axi_route_all();
    exchange_t e;
    info("all 256 domains routed on both lanes, four patterns");
    for (int t = 0; t < 16; t++) model.trunk_simple(t, 0, 0, 0, 0, 1 + t % 4, 1'b1);
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int d = 0; d < 256; d++) begin
        bit [4:0] route;
        route = route_pattern(pattern, d);
        model.set_route(d, int'(route[3:0]), route[4]);
      end
      axi_sync();
      for (int d = 0; d < 256; d++)
        for (int lane = 0; lane < 2; lane++) begin
          e = model.make_exchange(lane, d, model.rand_range(0, 7));
          model.send(lane, e);
        end
      drain();
    end
    checkpoint();
    for (int t = 0; t < 16; t++) begin
      model.write(trunk_cfg_addr(t), 32'h0);
      model.write(trunk_ports_addr(t), 32'h0);
    end
    for (int d = 0; d < 256; d++) model.write(route_addr(d), 32'h0);
    axi_sync();
  endtask

  task automatic test_axi();
    power_on();
    axi_register_map();
    axi_register_readback();
    axi_route_all();
    axi_counters();
    axi_meets_lanes();
    axi_debug_reads();
  endtask
