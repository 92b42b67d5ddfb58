// =============================================================================
// tb_tests_corners.svh
// Directed corners of the release rule and debug read
// =============================================================================

  // Record of the descriptor that lane took with the given handle, the latest
  // one when the handle has been used before.
  function automatic int corner_record(int lane, int handle);
    for (int i = model.records.size() - 1; i >= 0; i--)
      if (model.records[i].lane == lane && int'(model.records[i].word[95:87]) == handle) return i;
    return -1;
  endfunction

  // ===========================================================================
  // Stamps that reach a frame held in POST
  // ===========================================================================

  // Trunk t in exchange mode, members 0 to 3 on offsets 0, 10, 31 and 5.
  // The lane's link is held low while X (row A, member 2), W (row C, member
  // 1) and F1 (row B) are in flight, and the release queue fills with row A
  // and row C frames on member 0 behind them. F2, the next frame of row B,
  // on member 0, then waits in POST. When the link rises, row C's frames
  // leave the queue 10 cycles after W's stamp, so F2 enters it well after
  // the stamps of F1 and of G, a row B frame on the other lane. Both stamps
  // reach F2 while it is in POST, and the queue's recent stamps have lost
  // F1's by the time F2 enters.
  //
  // With own_slow, F1 is on member 2 and G on member 1, and F2 must arrive
  // after F1. Otherwise F1 is on member 3 and G on member 2 leaves first:
  // F1's earlier stamp must not replace G's time in F2's limit.
  localparam int POST_FILL_A = 18;

  task automatic corner_post_stamps(int lane, int trunk, bit own_slow);
    exchange_t g;
    exchange_t x;
    exchange_t w;
    exchange_t f1;
    exchange_t y;
    exchange_t z;
    exchange_t f2;
    int other;
    int first;
    int moved;
    int waited;
    int handle_w;
    int handle_f2;
    int handle_g;
    int record_w;
    int record_f2;
    int record_g;
    other = 1 - lane;

    info($sformatf("stamps that reach a frame held in POST: lane %0d, trunk %0d, %s frame of the lane",
                   lane, trunk, own_slow ? "slower" : "faster"));
    // G bound on the other lane, then the credit of the three rows
    model.trunk_simple(trunk, 0, 10, 31, 5, 4, 1'b0);
    model.set_route(trunk, trunk);
    if (own_slow) model.credit(trunk, 1, 0, 1, 0, 0);
    else model.credit(trunk, 1, 0, 0, 1, 0);
    checkpoint();
    g = model.make_exchange(other, trunk, 1);
    model.send(other, g);
    checkpoint();
    model.credit(trunk, 0, 5, 0, 6, 0);
    if (own_slow) model.credit(trunk, 1, 5, 0, 6, 0);
    else model.credit(trunk, 1, 5, 0, 0, 6);
    model.credit(trunk, 2, 5, 6, 0, 0);
    checkpoint();

    // both links held while the lane fills up to POST
    x  = model.make_exchange(lane, trunk, 0);
    w  = model.make_exchange(lane, trunk, 2);
    f1 = model.make_exchange(lane, trunk, 1);
    y  = model.make_exchange(lane, trunk, 0);
    z  = model.make_exchange(lane, trunk, 2);
    f2 = model.make_exchange(lane, trunk, 1);
    set_ready(lane, READY_LOW);
    set_ready(other, READY_LOW);
    model.send(lane, x);
    handle_w = model.next_handle[lane];
    model.send(lane, w);
    model.send(lane, f1);
    model.repeat_send(lane, y, POST_FILL_A);
    model.repeat_send(lane, z, 2);
    model.send(lane, y);
    handle_f2 = model.next_handle[lane];
    model.send(lane, f2);
    handle_g = model.next_handle[other];
    model.send(other, g);
    while (model.ing_queue[lane].size() != 0 || ing_loaded[lane] || model.ing_queue[other].size() != 0 ||
           ing_loaded[other])
      @(posedge clk_port);
    port_cycles(60);

    // release order: the lane's three words, then G, or G first
    first = own_slow ? lane : other;
    moved = dec_transfers[first];
    set_ready(first, READY_ALWAYS);
    waited = 0;
    while (dec_transfers[first] == moved && waited < 40) begin
      @(posedge clk_port);
      waited = waited + 1;
    end
    if (own_slow) port_cycles(4);
    set_ready(1 - first, READY_ALWAYS);
    checkpoint();

    // planned members
    record_w = corner_record(lane, handle_w);
    record_f2 = corner_record(lane, handle_f2);
    record_g = corner_record(other, handle_g);
    if (record_w < 0 || record_f2 < 0 || record_g < 0 || !model.records[record_f2].decided ||
        !model.records[record_g].decided) begin
      fail($sformatf("stamps in POST: lane %0d frames not decided", lane));
      return;
    end
    if (model.records[record_f2].member != 0 || model.records[record_g].member != (own_slow ? 1 : 2)) begin
      fail($sformatf("stamps in POST: lane %0d F2 %h and G %h are not on the planned members", lane,
                     model.records[record_f2].dec, model.records[record_g].dec));
      return;
    end
    if (own_slow) return;

    // Row C's frames wait for W's time, so F2 enters the queue at least 12
    // core cycles after W left. G left before W, so its stamp was made while
    // F2 was still ahead of the queue, and F2's limit holds G's time.
    if (model.records[record_g].dec_port >= model.records[record_w].dec_port)
      fail($sformatf("stamps in POST: lane %0d G left at port cycle %0d, not before W at %0d", lane,
                     model.records[record_g].dec_port, model.records[record_w].dec_port));
    else begin
      int earliest;
      earliest = model.edges_before(model.records[record_g].dec_ps) + 2 + model.records[record_g].offset -
                 model.records[record_f2].offset + 2;
      if (model.records[record_f2].wmax_core < earliest)
        fail($sformatf("lane %0d row %0d handle %0d (offset %0d): written by core edge %0d, before %0d, the first release after the time of lane %0d handle %0d (offset %0d) stamped while it waited in POST",
                       lane, model.records[record_f2].row, handle_f2, model.records[record_f2].offset,
                       model.records[record_f2].wmax_core, earliest, other, handle_g, model.records[record_g].offset));
    end
  endtask

  // ===========================================================================
  // One departure time held on both lanes
  // ===========================================================================

  // Trunk t in exchange mode, members 0 to 2 on offsets 0, 31 and 12. On
  // lane 0, D (row R, member 1) departs and F0 (row R, member 0) waits
  // behind it, so the departure raises F0's limit to D's time. On lane 1,
  // F1 (row R, member 0) waits in the RQ slot behind a full queue while D's
  // stamp is made, so the same time is its limit from the enqueue. The
  // queue holds 19 frames of row Q behind K (member 1) and one of row P
  // behind K2 (member 2). K leaves after D, so row Q stays held past D's
  // time, and row P's frame leaves early enough for F1 to enter. F0 and F1
  // have offset 0 and one limit, so they become eligible in the same cycle
  // with nothing older eligible on either lane, and leave dec0 and dec1 at
  // the same port edge. The rounds put the time on both parities.
  localparam int SHARED_ROUNDS = 32;
  localparam int SHARED_FILL_Q = 19;

  task automatic corner_shared_limit(int trunk);
    exchange_t d;
    exchange_t f0;
    exchange_t f1;
    exchange_t k;
    exchange_t k2;
    exchange_t fill_q;
    exchange_t fill_p;
    int checked;

    info($sformatf("one departure time held on both lanes: trunk %0d, %0d rounds", trunk, SHARED_ROUNDS));
    // bindings on member 0, then on the slower members
    model.trunk_simple(trunk, 0, 31, 12, 0, 3, 1'b0);
    model.set_route(trunk, trunk);
    for (int vc = 0; vc < 3; vc++) model.credit(trunk, vc, 1, 0, 0, 0);
    checkpoint();
    f0 = model.make_exchange(0, trunk, 0);
    f1 = model.make_exchange(1, trunk, 0);
    fill_q = model.make_exchange(1, trunk, 1);
    fill_p = model.make_exchange(1, trunk, 2);
    model.send(0, f0);
    model.send(1, f1);
    model.send(1, fill_q);
    model.send(1, fill_p);
    checkpoint();
    model.credit(trunk, 0, 0, 3, 0, 0);
    model.credit(trunk, 1, 0, 3, 0, 0);
    model.credit(trunk, 2, 0, 0, 3, 0);
    checkpoint();
    d = model.make_exchange(0, trunk, 0);
    k = model.make_exchange(1, trunk, 1);
    k2 = model.make_exchange(1, trunk, 2);
    model.send(0, d);
    model.send(1, k);
    model.send(1, k2);
    checkpoint();

    checked = 0;
    for (int round = 0; round < SHARED_ROUNDS; round++) begin
      int moved;
      int handle0;
      int handle1;
      int record0;
      int record1;
      // both links held while the frames enter
      core_cycles(3 * round + 1);
      set_ready(0, READY_LOW);
      set_ready(1, READY_LOW);
      model.send(0, d);
      handle0 = model.next_handle[0];
      model.send(0, f0);
      model.send(1, k);
      model.send(1, k2);
      model.repeat_send(1, fill_q, SHARED_FILL_Q);
      model.send(1, fill_p);
      handle1 = model.next_handle[1];
      model.send(1, f1);
      while (model.ing_queue[1].size() != 0 || ing_loaded[1]) @(posedge clk_port);
      port_cycles(40);

      // D first, then lane 1
      moved = dec_transfers[0];
      set_ready(0, READY_ALWAYS);
      while (dec_transfers[0] == moved) @(posedge clk_port);
      set_ready(1, READY_ALWAYS);
      drain();

      // F0 against F1
      record0 = corner_record(0, handle0);
      record1 = corner_record(1, handle1);
      if (record0 < 0 || record1 < 0 || !model.records[record0].decided || !model.records[record1].decided) begin
        fail($sformatf("one time on both lanes: round %0d frames not found", round));
        continue;
      end
      if (model.records[record0].flag != FLAG_HIT || model.records[record1].flag != FLAG_HIT ||
          model.records[record0].member != 0 || model.records[record1].member != 0) begin
        fail($sformatf("one time on both lanes: round %0d decisions %h and %h are not hits on member 0",
                       round, model.records[record0].dec, model.records[record1].dec));
        continue;
      end
      checked = checked + 1;
      if (model.records[record0].dec_port != model.records[record1].dec_port)
        fail($sformatf("row %0d: lane 0 handle %0d and lane 1 handle %0d wait for one departure time at offset 0, but leave at port cycles %0d and %0d",
                       trunk * 8, handle0, handle1, model.records[record0].dec_port, model.records[record1].dec_port));
    end
    if (checked < SHARED_ROUNDS)
      fail($sformatf("one time on both lanes: %0d of %0d rounds checked", checked, SHARED_ROUNDS));
    checkpoint();
  endtask

  // ===========================================================================
  // Departures of a row two cycles apart
  // ===========================================================================

  // Trunk t in exchange mode, members 0 and 1 on offsets 0 and 19. A and B,
  // two frames of one exchange on member 1, and between them C, a frame of
  // another row on member 0, wait at the lane's held link. F on member 0,
  // the next frame of A's row, is sent 0 to 7 port cycles before the link
  // rises. The three words leave at consecutive port edges, so A's and B's
  // departures are seen two to four cycles apart, and over the rounds F
  // enters the queue in every cycle around B's departure. F waits for B's
  // time alone, and its release bound is checked.
  localparam int RECENT_ROUNDS = 48;

  task automatic corner_recent_stamps(int lane, int trunk);
    exchange_t a [8];
    exchange_t f [8];

    info($sformatf("departures of a row two cycles apart: lane %0d, trunk %0d", lane, trunk));
    // A's exchange on member 1, F's on member 0, for every row
    model.trunk_simple(trunk, 0, 19, 0, 0, 2, 1'b0);
    model.set_route(trunk, trunk);
    for (int vc = 0; vc < 8; vc++) model.credit(trunk, vc, 0, 1, 0, 0);
    checkpoint();
    for (int vc = 0; vc < 8; vc++) begin
      a[vc] = model.make_exchange(lane, trunk, vc);
      model.send(lane, a[vc]);
    end
    checkpoint();
    for (int vc = 0; vc < 8; vc++) model.credit(trunk, vc, 1, 0, 0, 0);
    checkpoint();
    for (int vc = 0; vc < 8; vc++) begin
      f[vc] = model.make_exchange(lane, trunk, vc);
      model.send(lane, f[vc]);
    end
    checkpoint();

    for (int round = 0; round < RECENT_ROUNDS; round++) begin
      int vc;
      vc = round % 8;
      set_ready(lane, READY_LOW);
      model.send_timed(lane, a[vc], 2, 1'b0, 1'b0);
      model.send_timed(lane, f[(vc + 1) % 8], 0, 1'b0, 1'b0);
      model.send_timed(lane, a[vc], 0, 1'b0, 1'b0);
      while (model.ing_queue[lane].size() != 0 || ing_loaded[lane]) @(posedge clk_port);
      port_cycles(24 + round % 3);
      model.send_timed(lane, f[vc], 0, 1'b0, 1'b1);
      port_cycles((5 * round + round / 8) % 8);
      set_ready(lane, READY_ALWAYS);
      drain();
    end
    checkpoint();
  endtask

  // ===========================================================================
  // Debug read against the write-back of a binding
  // ===========================================================================

  // A table debug read returns the word as stored at its read, without a
  // write of the same cycle (Tacora-TRK interface, section 6). A new
  // exchange binds way 0 of an empty set, and the set is read at a range of
  // delays after it, so that the read meets the write-back at every cycle
  // around it. Each trial starts at the same point of the pattern of the
  // three clocks, so trials on lane 0 and lane 1 with the same delays see
  // the same timing, and the two tables must give the same word at every
  // delay. The sweep must show the set both empty and bound.
  localparam int EDGE_FRAME_DELAYS = 3;
  localparam int EDGE_READ_DELAYS  = 11;

  // Port cycles after which the core, cfg and port edges repeat
  function automatic int clock_pattern_ports();
    int a;
    int b;
    int t;
    a = 2 * core_ps;
    b = port_ps;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return (2 * core_ps) / a;
  endfunction

  task automatic corner_debug_write_edge(int trunk);
    bit [63:0] word;
    bit        bound [2][EDGE_FRAME_DELAYS][EDGE_READ_DELAYS];
    int        pattern;
    int        seen [2];
    exchange_t e;

    info("table debug read across the write-back of a binding, both lanes");
    model.trunk_simple(trunk, 0, 0, 0, 0, 1, 1'b0);
    model.set_route(trunk, trunk);
    model.credit(trunk, 0, 8, 0, 0, 0);
    checkpoint();
    pattern = clock_pattern_ports();
    seen = '{0, 0};
    for (int lane = 0; lane < 2; lane++)
      for (int frame_delay = 0; frame_delay < EDGE_FRAME_DELAYS; frame_delay++)
        for (int read_delay = 0; read_delay < EDGE_READ_DELAYS; read_delay++) begin
          int set;
          set = EDGE_READ_DELAYS * frame_delay + read_delay;
          // start of the clock pattern
          e = model.make_in_set(lane, trunk, 0, set);
          axi_sync();
          do @(posedge clk_port); while (port_count % pattern != 0);
          #(300ps);
          port_cycles(frame_delay);
          #(300ps);
          model.send(lane, e);

          // read, empty or the whole new entry
          port_cycles(read_delay);
          #(300ps);
          dbg_read(2 * lane, set, word);
          bound[lane][frame_delay][read_delay] = word[0];
          if (word[0]) seen[1] = seen[1] + 1;
          else seen[0] = seen[0] + 1;
          if (word != 64'h0 && (word[63:32] != 32'h0 || int'(word[16:13]) != trunk))
            fail($sformatf("xt%0da set %0d read across its binding gives %h, neither empty nor the new entry",
                           lane, set, word));
          drain();
        end

    // lane 0 against lane 1
    for (int frame_delay = 0; frame_delay < EDGE_FRAME_DELAYS; frame_delay++)
      for (int read_delay = 0; read_delay < EDGE_READ_DELAYS; read_delay++)
        if (bound[0][frame_delay][read_delay] != bound[1][frame_delay][read_delay])
          fail($sformatf("debug read %0d port cycles after a binding sent at port cycle %0d: xt0a %s, xt1a %s",
                         read_delay, frame_delay, bound[0][frame_delay][read_delay] ? "bound" : "empty",
                         bound[1][frame_delay][read_delay] ? "bound" : "empty"));
    if (seen[0] == 0 || seen[1] == 0)
      fail($sformatf("debug reads across a binding: %0d empty and %0d bound, the sweep misses the write-back",
                     seen[0], seen[1]));
    checkpoint();
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  task automatic test_corners();
    power_on();
    corner_debug_write_edge(9);
    corner_post_stamps(0, 4, 1'b1);
    corner_post_stamps(1, 5, 1'b1);
    corner_post_stamps(0, 10, 1'b0);
    corner_post_stamps(1, 11, 1'b0);
    corner_shared_limit(6);
    corner_recent_stamps(0, 7);
    corner_recent_stamps(1, 8);
  endtask
