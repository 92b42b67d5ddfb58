// =============================================================================
// tb_tests_traffic.svh
// Workload, exchange, deskew and credit tests
// =============================================================================



  task automatic wait_lane_empty();
    while (model.ing_queue[0].size() != 0 || model.ing_queue[1].size() != 0 || ing_loaded[0] ||
           ing_loaded[1] || model.crd_queue.size() != 0 || crd_loaded)
      @(posedge clk_port);
  endtask

  // ===========================================================================
  // Sustained workload
  // ===========================================================================

  localparam int WL_WARMUP  = 2000;
  localparam int WL_MEASURE = 10000;
  localparam int WL_IDLE    = 2000;
  localparam int WL_TARGET  = 2000;

  task automatic workload_configure();
    int points [4];
    for (int t = 0; t < 16; t++) begin
      int offsets [4];
      int ports [4];
      points[0] = 0;
      points[1] = 10;
      points[2] = 21;
      points[3] = 31;
      for (int m = 3; m > 0; m--) begin
        int j;
        int swap;
        j = model.rand_range(0, m);
        swap = points[m];
        points[m] = points[j];
        points[j] = swap;
      end
      for (int m = 0; m < 4; m++) begin
        offsets[m] = points[m];
        ports[m] = (4 * t + m) % 64;
      end
      model.set_trunk(t, offsets[0], offsets[1], offsets[2], offsets[3], 4, t % 2 == 1,
                      ports[0], ports[1], ports[2], ports[3]);
    end
    for (int d = 0; d < 256; d++) model.set_route(d, d % 16);
  endtask

  // The window and the run length of one exchange can be set for long runs
  // (+measure_cycles=N, +sequence_mean=M). The rate is judged exactly, so a
  // single refused descriptor in the window fails the run.
  task automatic test_workload(int vcs);
    int measure;
    real sequence_mean;
    int continue_permille;
    int start_accepted;
    int end_accepted;
    int start_refused [2];
    int refused [2];
    real rate;
    string name;
    name = (vcs == 8) ? "desc_per_kcycle" : "desc_per_kcycle_rows64";
    if (!$value$plusargs("measure_cycles=%d", measure)) measure = WL_MEASURE;
    if (!$value$plusargs("sequence_mean=%f", sequence_mean)) sequence_mean = 1.0;
    if (measure < 1 || sequence_mean < 1.0)
      fail($sformatf("measure_cycles %0d and sequence_mean %0.3f must be at least 1", measure, sequence_mean));
    continue_permille = $rtoi(1000.0 * (1.0 - 1.0 / sequence_mean) + 0.5);
    power_on();
    model.write(REG_HASH_SEED0, model.rand32());
    model.write(REG_HASH_SEED1, model.rand32());
    workload_configure();
    axi_sync();
    info($sformatf("workload over %0d rows, offsets 0 10 21 31 per trunk, odd trunks frame-level, %0.3f frames per exchange run",
                   16 * vcs, 1000.0 / real'(1000 - continue_permille)));

    model.workload_init(vcs, 256, 0, continue_permille);
    model.workload_active = 1'b1;
    ing_source[0] = 1'b1;
    ing_source[1] = 1'b1;
    crd_source = 1'b1;
    port_cycles(WL_WARMUP);
    #(100ps);
    start_accepted = ing_accepted[0] + ing_accepted[1];
    for (int l = 0; l < 2; l++) start_refused[l] = ing_refused[l];
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    port_cycles(measure);
    #(100ps);
    end_accepted = ing_accepted[0] + ing_accepted[1];
    for (int l = 0; l < 2; l++) refused[l] = ing_refused[l] - start_refused[l];
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    ing_source[0] = 1'b0;
    ing_source[1] = 1'b0;

    rate = 1000.0 * real'(end_accepted - start_accepted) / real'(measure);
    info($sformatf("%0d descriptors in %0d port cycles: %0.2f per 1000 port cycles, ingress ready 0 under valid in %0d cycles on lane 0 and %0d on lane 1",
                   end_accepted - start_accepted, measure, rate, refused[0], refused[1]));
    $display("FIGURE %s %0.2f", name, rate);
    // The 64-row run also checks that the pending-change store carries the
    // rate with half the rows (DR-7, whose fault gave about 1500).
    if (longint'(end_accepted - start_accepted) * 1000 < longint'(WL_TARGET) * measure)
      fail($sformatf("sustained rate %0.2f descriptors per 1000 port cycles over %0d rows is below %0d (refused %0d on lane 0, %0d on lane 1)",
                     rate, 16 * vcs, WL_TARGET, refused[0], refused[1]));

    // return the last credits, then idle with the clocks running
    workload_stop();
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    port_cycles(WL_IDLE);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    checkpoint(1'b0, 1'b1);
    check_credit_table(1'b1);
    for (int row = 0; row < 128 && vcs == 8; row++)
      for (int m = 0; m < 4; m++)
        if (model.credit_base[row][m] != 32 && !model.credit_unknown[row])
          fail($sformatf("row %0d member %0d: model credit %0d after the workload, expected 32",
                         row, m, model.credit_base[row][m]));
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 8; k++) check_xt_set(l, model.rand_range(0, 127));
    info($sformatf("lane 0: %0d hit, %0d bound, %0d static, %0d frame; lane 1: %0d hit, %0d bound, %0d static, %0d frame",
                   model.count_lane[0][CNT_HIT], model.count_lane[0][CNT_BOUND], model.count_lane[0][CNT_STATIC],
                   model.count_lane[0][CNT_FRAME], model.count_lane[1][CNT_HIT], model.count_lane[1][CNT_BOUND],
                   model.count_lane[1][CNT_STATIC], model.count_lane[1][CNT_FRAME]));
  endtask

  // ===========================================================================
  // Exchange table
  // ===========================================================================

  task automatic exchange_trunks();
    model.trunk_simple(1, 0, 31, 10, 20, 4, 1'b0);
    model.trunk_simple(2, 3, 17, 0, 0, 2, 1'b0);
    model.trunk_simple(3, 8, 0, 24, 0, 3, 1'b0);
    model.trunk_simple(4, 12, 0, 0, 0, 1, 1'b0);
    model.trunk_simple(5, 0, 9, 18, 27, 4, 1'b1);
    model.trunk_simple(6, 0, 0, 0, 0, 0, 1'b0);
    model.trunk_simple(7, 2, 4, 6, 31, 6, 1'b0);
    model.trunk_simple(8, 0, 5, 10, 31, 4, 1'b0);
    for (int d = 1; d <= 8; d++) model.set_route(d, d);
    model.set_route(9, 1, 1'b0);
    model.set_route(17, 1);
    model.set_route(18, 2);
  endtask

  task automatic exchange_credit();
    for (int t = 1; t <= 8; t++)
      for (int vc = 0; vc < 8; vc++)
        model.credit(t, vc, 10 + vc, 20 - vc, 5 + 2 * vc, 30 - 3 * vc);
  endtask

  task automatic test_exchange();
    exchange_t e [16];
    exchange_t x;
    exchange_t y;
    exchange_t z;
    bit [31:0] crc;
    int set;
    int sets_used [2][$];

    power_on();
    model.write(REG_HASH_SEED0, model.rand32());
    model.write(REG_HASH_SEED1, model.rand32());
    exchange_trunks();
    exchange_credit();
    checkpoint();

    // Sparse traffic on rows of their own per lane: every decision is
    // uncontended and unheld, and its latency bound is checked. The first
    // descriptor of each lane follows an idle gap of 120 port cycles.
    info("sparse latency sequence");
    for (int l = 0; l < 2; l++) begin
      e[0] = model.make_exchange(l, 1, 4 * l);
      e[1] = model.make_exchange(l, 2, 4 * l + 1);
      e[2] = model.make_exchange(l, 3, 4 * l + 2);
      e[3] = model.make_exchange(l, 4, (4 * l + 3) % 8);
      e[4] = model.make_exchange(l, 7, (4 * l + 4) % 8);
      e[5] = model.make_exchange(l, 5, (4 * l + 5) % 8);
      e[6] = model.make_exchange(l, 9, (4 * l + 6) % 8);
      e[7] = model.make_exchange(l, 6, (4 * l + 7) % 8);
      e[8] = model.make_exchange(l, 200, 4 * l);
      model.send(l, e[0], 120, 1'b1, 1'b1);
      model.send(l, e[0], 48, 1'b1, 1'b1);
      for (int k = 1; k < 9; k++) begin
        model.send(l, e[k], 48, 1'b1, 1'b1);
        model.send(l, e[k], 48, 1'b1, 1'b1);
      end
      model.send(l, e[1], 48, 1'b1, 1'b1, (1 - l) * 8 + 3);
      model.send(l, e[5], 48, 1'b1, 1'b1);
    end
    checkpoint();
    model.expect_value(lane_counter_addr(0, CNT_STALL), 32'h0);
    model.expect_value(lane_counter_addr(1, CNT_STALL), 32'h0);

    // Back-to-back new exchanges of one set: the lookups see the pending
    // write-backs, so each binds once and the fifth finds the set full.
    info("back-to-back binding in one set");
    for (int l = 0; l < 2; l++) begin
      set = model.rand_range(0, 127);
      sets_used[l].push_back(set);
      for (int k = 0; k < 5; k++) e[k] = model.make_in_set(l, 1, 2, set);
      for (int k = 0; k < 5; k++) model.send(l, e[k]);
      model.send(l, e[0]);
      model.send(l, e[4]);
      model.send(l, e[2]);
      x = model.make_exchange(l, 2, 3);
      model.send(l, x);
      model.send(l, x);
      model.send(l, x);
    end
    checkpoint();

    // Full sets and the static member for one to four members. TRUNK_CFG7
    // holds a count of 6, which is taken as 4.
    info("static hash for every member count");
    for (int t = 1; t <= 7; t++) begin
      int l;
      if (t == 5 || t == 6) continue;
      l = t % 2;
      set = model.rand_range(0, 127);
      sets_used[l].push_back(set);
      for (int k = 0; k < 4; k++) e[k] = model.make_in_set(l, t, 6, set);
      for (int k = 0; k < 4; k++) model.send(l, e[k], 1);
      for (int s = 0; s < 4; s++) begin
        x = model.make_in_set(l, t, 6, set, -1, s);
        model.send(l, x, 1);
        model.send(l, x, 1);
      end
      model.send(l, e[3], 1);
    end
    checkpoint();

    // DR-4: two exchanges with one set and tag on different trunks. The tag
    // match alone must not hit.
    info("alias of set and tag across trunks");
    x = model.make_exchange(0, 17, 1);
    crc = model.exchange_crc(0, x);
    y = model.make_exchange(0, 18, 1, 32'h0007_FFFF, crc);
    sets_used[0].push_back(int'(crc[6:0]));
    model.send(0, x, 2);
    model.send(0, y, 2);
    model.send(0, x, 2);
    model.send(0, y, 2);
    model.send(0, y, 0);
    model.send(0, x, 0);
    checkpoint();

    // DR-4: the member count of a trunk falls while an exchange is bound to
    // its last member. Row (7, 3) gives member 3 the most credit.
    info("member count reduced under a bound exchange");
    model.credit(7, 3, 0, 0, 0, 40);
    z = model.make_exchange(1, 7, 3);
    sets_used[1].push_back(int'(model.exchange_crc(1, z) & 32'h7F));
    checkpoint();
    model.repeat_send(1, z, 3, 2);
    checkpoint();
    model.trunk_simple(7, 2, 4, 6, 31, 3, 1'b0);
    axi_sync();
    model.repeat_send(1, z, 3, 2);
    checkpoint();

    // Frame count saturates at 31.
    info("frame count saturation");
    x = model.make_exchange(0, 2, 5);
    sets_used[0].push_back(int'(model.exchange_crc(0, x) & 32'h7F));
    model.repeat_send(0, x, 36, 0);
    checkpoint();

    for (int l = 0; l < 2; l++)
      foreach (sets_used[l][k]) check_xt_set(l, sets_used[l][k]);

    exchange_ageing();
  endtask

  // ---------------------------------------------------------------------------
  // Ageing, with AGE_CTRL written while rst_core_n holds the epoch counter
  // ---------------------------------------------------------------------------

  // Epochs of 8 core cycles and a lifetime of 2: an entry used E core cycles
  // before a lookup is alive for E below 16 and aged out for E of 24 or more.
  localparam bit [31:0] AGE_SMALL = 32'h0002_0007;

  task automatic exchange_ageing();
    exchange_t a;
    exchange_t b [4];
    exchange_t n;
    exchange_t x;
    exchange_t w;
    exchange_t ys;
    int set;
    int sets_used [$];

    info("ageing with AGE_CTRL lifetime 2, epoch 8 cycles");
    after_port_edge();
    reset_assert(1'b1, 1'b0, 1'b0);
    port_cycles(4);
    model.write(REG_AGE_CTRL, AGE_SMALL);
    axi_sync();
    port_cycles(8);
    #(300ps);
    reset_release(1'b1, 1'b0, 1'b0);
    wait_ready();
    model.expect_value(REG_AGE_CTRL, AGE_SMALL);
    exchange_credit();
    model.credit(8, 0, 50, 0, 0, 0);
    model.credit(8, 1, 20, 0, 0, 5);
    checkpoint();

    // alive, then aged and bound again in its own way
    a = model.make_exchange(0, 1, 4);
    sets_used.push_back(int'(model.exchange_crc(0, a) & 32'h7F));
    model.send(0, a, 10, 1'b0, 1'b1);
    model.send(0, a, 8, 1'b0, 1'b1);
    model.send(0, a, 30, 1'b0, 1'b1);
    model.send(0, a, 8, 1'b0, 1'b1);
    checkpoint();

    // a full set with one way aged out: a new exchange takes that way
    set = model.rand_range(0, 127);
    sets_used.push_back(set);
    for (int k = 0; k < 4; k++) b[k] = model.make_in_set(0, 1, 5, set);
    n = model.make_in_set(0, 1, 5, set);
    model.send(0, b[0], 10, 1'b0, 1'b1);
    for (int k = 1; k < 4; k++) model.send(0, b[k], 0, 1'b0, 1'b1);
    model.send(0, b[1], 7, 1'b0, 1'b1);
    model.send(0, b[2], 0, 1'b0, 1'b1);
    model.send(0, b[3], 0, 1'b0, 1'b1);
    model.send(0, n, 7, 1'b0, 1'b1);
    checkpoint();
    foreach (sets_used[k]) check_xt_set(0, sets_used[k]);

    // DR-3: X starts on the static member 3 (offset 31) of a full set. When
    // the ways age out X binds member 0 (offset 0), which has the most
    // credit, and its frame must still arrive after the first.
    info("DR-3: static member, then bound after ageing");
    set = model.rand_range(0, 127);
    for (int k = 0; k < 4; k++) b[k] = model.make_in_set(1, 8, 0, set);
    x = model.make_in_set(1, 8, 0, set, -1, 3);
    model.send(1, b[0], 10, 1'b0, 1'b1);
    for (int k = 1; k < 4; k++) model.send(1, b[k], 0, 1'b0, 1'b1);
    model.send(1, x, 6, 1'b0, 1'b1);
    model.send(1, x, 12, 1'b0, 1'b1);
    model.send(1, x, 0, 1'b0, 1'b1);
    checkpoint();
    check_xt_set(1, set);

    // DR-3: the entry ages out while its last frame waits in the stalled
    // decision FIFO. Y binds member 3 (offset 31), then member 0.
    info("DR-3: entry aged while its frame is held at the port");
    ys = model.make_exchange(0, 8, 1);
    set_ready(0, READY_LOW);
    model.send(0, ys, 10, 1'b0, 1'b1);
    model.send(0, ys, 40, 1'b0, 1'b1);
    port_cycles(120);
    set_ready(0, READY_ALWAYS);
    checkpoint();

    // The age compare is modulo 256 epochs: an entry left alone for 2056
    // core cycles (257 epochs) is alive again.
    info("epoch wrap");
    w = model.make_exchange(1, 2, 6);
    model.send(1, w, 10, 1'b0, 1'b1);
    model.send(1, w, 1554, 1'b0, 1'b1);
    checkpoint();
  endtask

  // ===========================================================================
  // Deskew
  // ===========================================================================

  task automatic deskew_trunks();
    model.trunk_simple(0, 0, 31, 15, 7, 4, 1'b1);
    model.trunk_simple(1, 0, 31, 0, 0, 2, 1'b1);
    model.trunk_simple(2, 0, 31, 0, 0, 2, 1'b0);
    model.trunk_simple(3, 31, 0, 20, 11, 4, 1'b1);
    for (int d = 0; d < 4; d++) model.set_route(d, d);
    model.set_route(10, 0, 1'b0);
  endtask

  // Frames of one frame-level row: members rotate by credit, so later
  // frames on faster members must wait for the earlier ones.
  function automatic void deskew_burst(int lane, int trunk, int vc, int n, int gap = 0);
    exchange_t e;
    e = model.make_exchange(lane, trunk, vc);
    for (int i = 0; i < n; i++) model.send(lane, e, (i == 0) ? gap : 0);
  endfunction

  task automatic test_deskew();
    exchange_t e;
    exchange_t xa;
    exchange_t xb;
    int moved_before;

    power_on();
    deskew_trunks();
    for (int vc = 0; vc < 8; vc++) begin
      model.credit(0, vc, 8, 8, 8, 8);
      model.credit(3, vc, 8, 8, 8, 8);
    end
    checkpoint();

    // frame-level bursts under random back-pressure on both lanes
    info("frame-level deskew under dec_ready back-pressure");
    set_ready(0, READY_RANDOM, 50);
    set_ready(1, READY_RANDOM, 35);
    for (int round = 0; round < 6; round++) begin
      deskew_burst(0, 0, round % 8, 10, 3);
      deskew_burst(1, 3, round % 8, 10, 3);
      deskew_burst(0, 3, (round + 4) % 8, 6);
      deskew_burst(1, 0, (round + 4) % 8, 6);
      for (int vc = 0; vc < 8; vc++) model.credit(0, vc, 2, 2, 2, 2, 4);
    end
    wait_lane_empty();
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    checkpoint();

    // DR-2: dec_ready low across a deskew hold
    info("DR-2: dec_ready low from mid-burst for 110 port cycles");
    deskew_burst(0, 0, 1, 12);
    deskew_burst(1, 0, 2, 12);
    port_cycles(6);
    set_ready(0, READY_LOW);
    set_ready(1, READY_LOW);
    port_cycles(110);
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    checkpoint();

    // DR-2: a stall of more than 256 core cycles with frames queued. The
    // release queue, the decision FIFO and the ingress FIFO fill and PICK
    // holds.
    info("DR-2: 300 port cycles of dec_ready low with frames queued");
    set_ready(0, READY_LOW);
    for (int k = 0; k < 8; k++) deskew_burst(0, 1, k, 8);
    port_cycles(300);
    if (ing_ready[0]) fail("ing0_ready still 1 with the release queue and FIFOs full");
    set_ready(0, READY_ALWAYS);
    drain();
    begin
      bit [31:0] stall;
      axi_read(lane_counter_addr(0, CNT_STALL), stall);
      if (stall == 0) fail("STALL0 is 0 after the lane held PICK");
      info($sformatf("STALL0 %0d", stall));
    end
    checkpoint();

    // DR-9: a full output side empties at one word per port cycle
    info("DR-9: back-to-back decisions after dec_ready rises");
    set_ready(1, READY_LOW);
    for (int k = 0; k < 8; k++) begin
      e = model.make_exchange(1, 10, k % 8);
      model.send(1, e);
    end
    port_cycles(60);
    moved_before = dec_transfers[1];
    set_ready(1, READY_ALWAYS);
    @(posedge clk_port);
    port_cycles(8);
    #(100ps);
    if (dec_transfers[1] - moved_before != 8)
      fail($sformatf("dec1 moved %0d words in the 8 port cycles after dec1_ready rose, expected 8",
                     dec_transfers[1] - moved_before));
    checkpoint();

    // DR-10: a row idle for 240 to 285 core cycles after a frame on member 1
    // (offset 31), so that its old deskew time lies 0 to 63 counts ahead of
    // the 8-bit count. The next frame (member 0, offset 0) must not be held,
    // so its latency bound is checked. Then a burst that is held.
    info("DR-10: idle rows, then bursts");
    for (int k = 0; k < 4; k++) model.credit(1, k, 10, 11, 0, 0);
    checkpoint();
    for (int k = 0; k < 4; k++) begin
      int gap_core;
      e = model.make_exchange(0, 1, k);
      model.send(0, e, 0, 1'b1, 1'b1);
      gap_core = 240 + 15 * k;
      model.send(0, e, (gap_core * core_ps) / port_ps, 1'b1, 1'b1);
      model.repeat_send(0, e, 5, 0);
      drain();
    end
    checkpoint();

    // Case: F1 on member 1 (offset 31) moves into the empty output stage and
    // waits there with dec0_ready low; F2 on member 0 must arrive after it.
    info("departure counted at the port transfer");
    model.credit(1, 7, 10, 11, 0, 0);
    checkpoint();
    set_ready(0, READY_LOW);
    e = model.make_exchange(0, 1, 7);
    model.send(0, e);
    model.send(0, e, 30);
    port_cycles(75);
    set_ready(0, READY_ALWAYS);
    checkpoint();

    // Case: a lone held frame with everything else idle must still leave,
    // so the time base keeps running when the unit gates close.
    info("lone held frame");
    model.credit(1, 6, 10, 11, 0, 0);
    checkpoint();
    model.deadline_limit = 150;
    e = model.make_exchange(1, 1, 6);
    model.send(1, e, 0);
    model.send(1, e, 0);
    model.deadline_limit = 0;
    checkpoint();

    // Case: lane 1 idles for over 100 cycles while lane 0 writes the deskew
    // time of member 1 of row (2, 4). Lane 1 then sends on member 1 and on
    // member 0, and the second must arrive after the first.
    info("one time base for both lanes");
    model.credit(2, 4, 0, 1, 0, 0);
    checkpoint();
    xb = model.make_exchange(1, 2, 4);
    model.send(1, xb);
    drain();
    xa = model.make_exchange(1, 2, 4);
    model.send(1, xa);
    model.credit(2, 4, 0, 3, 0, 0);
    checkpoint();
    e = model.make_exchange(0, 2, 4);
    model.send(0, e);
    model.repeat_send(0, e, 14, 10);
    drain();
    model.send(1, xb);
    model.send(1, xa);
    model.send(1, xb, 2);
    model.send(1, xa);
    checkpoint();

    deskew_precision();
    deskew_age_gaps();
    deskew_kept_times();
    deskew_release_slot();
    deskew_close_offsets();
    deskew_queue_tail();
  endtask

  // ---------------------------------------------------------------------------
  // Release bounds at offsets 0 and 31
  // ---------------------------------------------------------------------------

  // Trunk t is frame-level with four members. Member slow_member(t) has offset
  // 31 and fast_member(t) offset 0, and the credit of the rows makes every
  // round pick the slow member first and the fast member second, so the
  // second frame is held. Over the 16 trunks every ordered pair of members
  // is used.
  function automatic int pair_index(int trunk);
    return (trunk < 12) ? trunk : (5 * trunk) % 12;
  endfunction

  function automatic int slow_member(int trunk);
    return pair_index(trunk) / 3;
  endfunction

  function automatic int fast_member(int trunk);
    int slow;
    int rest;
    slow = slow_member(trunk);
    rest = pair_index(trunk) % 3;
    return (rest >= slow) ? rest + 1 : rest;
  endfunction

  task automatic precision_configure();
    int offsets [4];
    int fill;
    for (int t = 0; t < 16; t++) begin
      fill = 10;
      for (int m = 0; m < 4; m++) begin
        if (m == slow_member(t)) offsets[m] = 31;
        else if (m == fast_member(t)) offsets[m] = 0;
        else begin
          offsets[m] = fill;
          fill = fill + 11;
        end
      end
      model.trunk_simple(t, offsets[0], offsets[1], offsets[2], offsets[3], 4, 1'b1);
    end
    for (int d = 0; d < 16; d++) model.set_route(d, d);
  endtask

  // A tie goes to the lower index, so the slow member starts one credit
  // ahead only when its index is the higher one.
  task automatic precision_credit();
    for (int t = 0; t < 16; t++)
      for (int vc = 0; vc < 8; vc++) begin
        int counts [4];
        for (int m = 0; m < 4; m++) counts[m] = 0;
        counts[slow_member(t)] = 20 + ((slow_member(t) > fast_member(t)) ? 1 : 0);
        counts[fast_member(t)] = 20;
        model.credit(t, vc, counts[0], counts[1], counts[2], counts[3]);
      end
  endtask

  // Gap in port cycles between the slow and the fast frame. Window 0 puts
  // the fast frame in the pipeline before the slow one departs, window 1
  // around the stamp and the row write, window 2 after the row write and
  // up to the time passing.
  function automatic int precision_gap(int window, int index);
    case (window % 3)
      0:       return (7 * index) % 14;
      1:       return 14 + (5 * index) % 12;
      default: return 26 + (3 * index) % 13;
    endcase
  endfunction

  function automatic void precision_pair(int lane, int row, int gap);
    exchange_t e;
    e = model.make_exchange(lane, row / 8, row % 8);
    model.send_timed(lane, e, 2, 1'b1, 1'b1);
    model.send_timed(lane, e, gap, 1'b0, 1'b1);
  endfunction

  task automatic deskew_precision();
    info("release bounds: lane 0 alone, lane 1 alone, both lanes, one row from both lanes");
    after_port_edge();
    reset_pulse(1'b1, 1'b0, 1'b0);
    wait_ready();
    precision_configure();
    precision_credit();
    checkpoint();

    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 128; row++) begin
        precision_pair(lane, row, precision_gap(row + lane, row));
        drain();
      end
      checkpoint();
    end

    for (int row = 0; row < 128; row++) begin
      precision_pair(0, row, precision_gap(row + 2, row + 5));
      precision_pair(1, (row + 64) % 128, precision_gap(row + 1, row + 9));
      drain();
    end
    checkpoint();

    // slow frame on one lane, fast frame on the other: the fast one is
    // enqueued after the slow one's stamp and must wait for its time, taken
    // from the stamp path in the first pass and from the store or the
    // committed row in the second
    for (int round = 0; round < 256; round++) begin
      exchange_t e;
      int row;
      int other;
      int gap;
      row = round % 128;
      other = (row + 64) % 128;
      gap = (round < 128) ? 14 + (5 * row) % 24 : 22 + (7 * row) % 15;
      e = model.make_exchange(0, row / 8, row % 8);
      model.send_timed(0, e, 2, 1'b1, 1'b1);
      e = model.make_exchange(1, other / 8, other % 8);
      model.send_timed(1, e, 2, 1'b1, 1'b1);
      e = model.make_exchange(1, row / 8, row % 8);
      model.send_timed(1, e, gap, 1'b0, 1'b1);
      e = model.make_exchange(0, other / 8, other % 8);
      model.send_timed(0, e, gap, 1'b0, 1'b1);
      drain();
    end
    checkpoint();

    for (int t = 0; t < 16; t++) begin
      precision_pair(0, 8 * t + t % 8, precision_gap(t, t));
      precision_pair(1, 8 * t + t % 8, precision_gap(t + 1 + t / 8, t + 3));
      drain();
    end
    checkpoint();
  endtask

  // DR-10 and DR-14: after an idle gap of G core cycles behind a frame on
  // the slow member, the fast member's frame must leave unheld. For G from
  // about 220 to 283 an 8-bit time whose flags never cleared would lie in
  // the 64-cycle window again.
  task automatic deskew_age_gaps();
    int gaps [9];
    exchange_t e0;
    exchange_t e1;
    info("fast frame after idle gaps of 150 to 300 core cycles");
    gaps = '{150, 200, 222, 234, 246, 258, 270, 282, 300};
    for (int k = 0; k < 9; k++) begin
      int row0;
      int row1;
      row0 = 8 * (k + 1) + 6;
      row1 = 8 * ((k + 6) % 16) + 7;
      e0 = model.make_exchange(0, row0 / 8, row0 % 8);
      e1 = model.make_exchange(1, row1 / 8, row1 % 8);
      model.send_timed(0, e0, 2, 1'b1, 1'b1);
      model.send_timed(1, e1, 2, 1'b1, 1'b1);
      drain();
      core_cycles(gaps[k]);
      model.send_timed(0, e0, 0, 1'b1, 1'b1);
      model.send_timed(1, e1, 0, 1'b1, 1'b1);
      drain();
    end
    checkpoint();
  endtask

  // ---------------------------------------------------------------------------
  // Deskew times kept in the store and the credit row
  // ---------------------------------------------------------------------------

  // In pass j member j of every trunk has offset 31 and the next two members
  // offset 0. A frame on member j (A) departs, a frame of its lane on the
  // next member (B) enters right after the departure, and a frame of the
  // other lane on the member after that (C) enters 5 to 11 port cycles after
  // B. A's stamp has then left the stamp registers, so B and C must take its
  // time from the pending-change store or the credit row, and B's debit
  // lands on the row between A's stamp and C's sample. B is checked by the
  // order check, C by the cross-lane release bound.
  function automatic int kept_member(int pass, int role);
    return (pass + role) % 4;
  endfunction

  // Credits of the three members for the picks A, B, C in two rounds of a
  // row, the lowest index winning a tie; the fourth member stays at 0.
  function automatic bit kept_credit(int pass, output int counts [4]);
    int trial [4];
    bit ok;
    for (int a = 1; a <= 8; a++)
      for (int b = 1; b <= 8; b++)
        for (int c = 1; c <= 8; c++) begin
          trial = '{0, 0, 0, 0};
          trial[kept_member(pass, 0)] = a;
          trial[kept_member(pass, 1)] = b;
          trial[kept_member(pass, 2)] = c;
          counts = trial;
          ok = 1'b1;
          for (int k = 0; k < 6 && ok; k++) begin
            int best;
            best = 0;
            for (int m = 1; m < 4; m++) if (trial[m] > trial[best]) best = m;
            if (best != kept_member(pass, k % 3)) ok = 1'b0;
            trial[best] = trial[best] - 1;
          end
          if (ok) return 1'b1;
        end
    return 1'b0;
  endfunction

  task automatic kept_round(int lane, int row, int gap_c);
    exchange_t e;
    int moved;
    int waited;
    e = model.make_exchange(lane, row / 8, row % 8);
    moved = dec_transfers[lane];
    model.send_timed(lane, e, 0, 1'b1, 1'b1);
    waited = 0;
    while (dec_transfers[lane] == moved && waited < 200) begin
      after_port_edge();
      waited = waited + 1;
    end
    if (dec_transfers[lane] == moved) begin
      fail($sformatf("kept times: lane %0d row %0d frame not decided in 200 port cycles", lane, row));
      return;
    end
    e = model.make_exchange(lane, row / 8, row % 8);
    model.send_timed(lane, e, 0, 1'b0, 1'b1);
    e = model.make_exchange(1 - lane, row / 8, row % 8);
    model.send_timed(1 - lane, e, gap_c, 1'b0, 1'b1);
    drain();
  endtask

  task automatic deskew_kept_times();
    int offsets [4];
    int counts [4];
    info("deskew times kept after the stamp path: every row, member and lane");
    for (int pass = 0; pass < 4; pass++) begin
      after_port_edge();
      reset_pulse(1'b1, 1'b0, 1'b0);
      wait_ready();
      offsets = '{10, 10, 10, 10};
      offsets[kept_member(pass, 0)] = 31;
      offsets[kept_member(pass, 1)] = 0;
      offsets[kept_member(pass, 2)] = 0;
      for (int t = 0; t < 16; t++)
        model.trunk_simple(t, offsets[0], offsets[1], offsets[2], offsets[3], 4, 1'b1);
      for (int d = 0; d < 16; d++) model.set_route(d, d);
      if (!kept_credit(pass, counts)) begin
        fail($sformatf("kept times: no credit gives the picks of pass %0d", pass));
        return;
      end
      for (int row = 0; row < 128; row++)
        model.credit(row / 8, row % 8, counts[0], counts[1], counts[2], counts[3]);
      checkpoint();
      for (int lane = 0; lane < 2; lane++)
        for (int row = 0; row < 128; row++)
          kept_round(lane, row, 5 + (2 * pass + lane + row) % 7);
      checkpoint();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Release slot and drain behind back-pressure
  // ---------------------------------------------------------------------------

  localparam int SLOT_FRAMES  = 8;
  localparam int DRAIN_FRAMES = 48;

  // Slow frame k leaves k port cycles after the first, 1.32k core cycles,
  // so its offset is reduced by the whole cycles of that spacing. The times
  // of all eight rows then pass within about one core cycle, and the eight
  // fast frames become eligible together.
  function automatic int slot_offset(int k);
    return 31 - (k * 1176) / 889;
  endfunction

  task automatic slot_round(int vc);
    exchange_t e;
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < SLOT_FRAMES; k++) begin
        e = model.make_exchange(lane, 8 * lane + k, vc);
        model.send_timed(lane, e, 0, 1'b0, 1'b1);
      end
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < SLOT_FRAMES; k++) begin
        e = model.make_exchange(lane, 8 * lane + k, vc);
        model.send_timed(lane, e, 0, 1'b0, 1'b1);
      end
    drain();
  endtask

  // Transfers at dec{n} after dec_ready rises with the release queue full of
  // eligible frames. The 12 in-flight records cover the release buffer, the
  // decision FIFO and the output stage, so the link runs at one word per port
  // cycle from the first edge. DRAIN_SLACK allows two port cycles for the
  // ready register of the bench and the first transfer edge.
  localparam int DRAIN_SLACK = 2;

  task automatic deskew_release_slot();
    exchange_t e;
    int base [2];
    bit late [2];
    info("release slot: eight rows eligible together, then a full queue drained at the port rate");
    after_port_edge();
    reset_pulse(1'b1, 1'b0, 1'b0);
    wait_ready();
    for (int t = 0; t < 16; t++)
      model.trunk_simple(t, slot_offset(t % 8), 0, 0, 0, 2, 1'b1);
    for (int d = 0; d < 16; d++) model.set_route(d, d);
    for (int row = 0; row < 128; row++) model.credit(row / 8, row % 8, 1, 1, 0, 0);
    checkpoint();

    model.slot_chain = 1'b1;
    for (int vc = 0; vc < 8; vc++) slot_round(vc);
    model.slot_chain = 1'b0;
    checkpoint();

    // Every row idle for more than 128 core cycles, so no time is live and
    // each queued frame, the first of its row, is eligible at once.
    core_cycles(300);
    set_ready(0, READY_LOW);
    set_ready(1, READY_LOW);
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < DRAIN_FRAMES; k++) begin
        e = model.make_exchange(lane, 8 * lane + k / 8, k % 8);
        model.send(lane, e);
      end
    port_cycles(120);
    if (ing_ready[0] || ing_ready[1])
      fail("release slot: ingress ready still 1 with dec_ready low and 48 frames sent per lane");
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    @(posedge clk_port);
    base = '{dec_transfers[0], dec_transfers[1]};
    late = '{1'b0, 1'b0};
    for (int t = 1; t <= DRAIN_FRAMES + DRAIN_SLACK; t++) begin
      after_port_edge();
      for (int lane = 0; lane < 2; lane++) begin
        int moved;
        moved = dec_transfers[lane] - base[lane];
        if (!late[lane] && moved < DRAIN_FRAMES && moved < t - DRAIN_SLACK) begin
          late[lane] = 1'b1;
          fail($sformatf("release slot: dec%0d moved %0d words in the %0d port cycles after dec%0d_ready rose",
                         lane, moved, t, lane));
        end
      end
    end
    drain();
    checkpoint();
  endtask

  // ---------------------------------------------------------------------------
  // Close offsets behind a slow frame
  // ---------------------------------------------------------------------------

  // Trunk t has member 0 on offset 31, members 1 and 3 on CLOSE_LOW[t] and
  // member 2 on CLOSE_HIGH[t]. Credits 1, 1, 1, 0 pick members 0, 1 and 2 in
  // turn, and credits 1, 0, 1, 1 pick members 0, 2 and 3, so a slow frame is
  // followed by the low and the high offset or by the high and the low one.
  // Both wait in the queue for the slow frame's departure and time. A high
  // frame behind a low one is eligible as soon as the low one leaves the
  // queue, so its word must follow in the next port cycle. A low frame
  // behind a high one waits for that frame's departure and time.
  localparam int CLOSE_LOW  [16] = '{0, 0, 1, 1, 2, 3, 4, 4, 5, 7, 8, 9, 13, 15, 16, 29};
  localparam int CLOSE_HIGH [16] = '{1, 2, 2, 3, 3, 4, 5, 6, 6, 8, 9, 10, 14, 16, 17, 30};

  function automatic void close_round(int lane, int row, int gap_low, int gap_high);
    exchange_t e;
    bit rising;
    rising = (row % 2 == 0);
    e = model.make_exchange(lane, row / 8, row % 8);
    model.send_timed(lane, e, 2, 1'b1, 1'b1);
    model.send_timed(lane, e, gap_low, 1'b0, 1'b1);
    model.send_timed(lane, e, gap_high, 1'b0, 1'b1, 1'b0, rising);
  endfunction

  // The two frames behind the slow one are sent within 3 port cycles of it,
  // so both are queued long before the slow frame's departure is seen.
  task automatic deskew_close_offsets();
    info("close offsets behind a slow frame: 16 pairs from 0/1 to 29/30, both orders, both lanes");
    after_port_edge();
    reset_pulse(1'b1, 1'b0, 1'b0);
    wait_ready();
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    for (int t = 0; t < 16; t++)
      model.trunk_simple(t, 31, CLOSE_LOW[t], CLOSE_HIGH[t], CLOSE_LOW[t], 4, 1'b1);
    for (int d = 0; d < 16; d++) model.set_route(d, d);
    for (int row = 0; row < 128; row++) begin
      if (row % 2 == 0) model.credit(row / 8, row % 8, 1, 1, 1, 0);
      else model.credit(row / 8, row % 8, 1, 0, 1, 1);
    end
    checkpoint();

    for (int t = 0; t < 16; t++)
      for (int k = 0; k < 4; k++) begin
        close_round(0, 8 * t + k, (t + k) % 3, (t + 2 * k) % 2);
        close_round(1, 8 * t + 4 + k, (t + 2 * k + 1) % 3, (t + k + 1) % 2);
        drain();
      end
    checkpoint();
  endtask

  // ---------------------------------------------------------------------------
  // Row tail at every queue entry
  // ---------------------------------------------------------------------------

  // Trunk t is in exchange mode with member 0 on offset 31, member 1 on
  // 4 * (t % 8) and member 2 one above it. Credits 1, 1, 1 bind a new
  // exchange to member 0, the next to member 1 and the one after to member 2.
  // Round n sends a frame on member 0, n + 1 frames on member 1 (a binding
  // miss and n hits) and one frame of a third exchange on member 2. dec_ready
  // stays low until all of them are in the lane, so the member 1 frames take
  // entries 0 to n behind the slow frame in flight. In the last round the
  // queue is full and the member 2 frame enters at the first release, with
  // the row's youngest entry still in the last index. Each frame behind a
  // member 1 frame is no slower than it, so it must leave in the port cycle
  // after it. TAIL_ROUNDS must equal RQ_DEPTH of the design.
  localparam int TAIL_ROUNDS = 20;

  function automatic void tail_round(int lane, int row, int round);
    exchange_t slow;
    exchange_t low;
    exchange_t high;
    slow = model.make_in_set(lane, row / 8, row % 8, 3 * round);
    low  = model.make_in_set(lane, row / 8, row % 8, 3 * round + 1);
    high = model.make_in_set(lane, row / 8, row % 8, 3 * round + 2);
    model.send_timed(lane, slow, 2, 1'b1, 1'b1);
    model.send_timed(lane, low, 4, 1'b0, 1'b1);
    for (int k = 0; k < round; k++) model.send_timed(lane, low, 0, 1'b0, 1'b1, 1'b0, 1'b1);
    model.send_timed(lane, high, 0, 1'b0, 1'b1, 1'b0, 1'b1);
  endfunction

  // The slow frame cannot depart before dec_ready rises, so no member 1
  // frame is eligible while the round is still entering the lane.
  task automatic deskew_queue_tail();
    info($sformatf("row tail at every queue entry: 1 to %0d frames on a fast member, then one on the next offset, both lanes", TAIL_ROUNDS));
    after_port_edge();
    reset_pulse(1'b1, 1'b0, 1'b0);
    wait_ready();
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    for (int t = 0; t < 16; t++)
      model.trunk_simple(t, 31, 4 * (t % 8), 4 * (t % 8) + 1, 0, 3, 1'b0);
    for (int d = 0; d < 16; d++) model.set_route(d, d);
    for (int row = 0; row < 128; row++) model.credit(row / 8, row % 8, 1, 1, 1, 0);
    checkpoint();

    for (int lane = 0; lane < 2; lane++)
      for (int n = 0; n < TAIL_ROUNDS; n++) begin
        set_ready(lane, READY_LOW);
        tail_round(lane, 8 * (n % 16) + 4 * lane + n / 16, n);
        while (model.ing_queue[lane].size() != 0 || ing_loaded[lane]) @(posedge clk_port);
        port_cycles(16);
        set_ready(lane, READY_ALWAYS);
        drain();
      end
    checkpoint();
  endtask

  // ===========================================================================
  // Credit
  // ===========================================================================

  task automatic credit_trunks();
    model.trunk_simple(0, 0, 31, 15, 7, 4, 1'b1);
    model.trunk_simple(1, 0, 31, 0, 0, 2, 1'b1);
    model.trunk_simple(2, 0, 31, 10, 20, 4, 1'b0);
    model.trunk_simple(3, 0, 31, 9, 0, 3, 1'b1);
    for (int d = 0; d < 4; d++) model.set_route(d, d);
  endtask

  task automatic test_credit();
    exchange_t h;
    exchange_t e;
    exchange_t lo;

    power_on();
    credit_trunks();
    checkpoint();

    // DR-5: member 0 at 3, eight hits before any return, then the returns
    info("DR-5: eight decisions on a member with credit 3");
    model.credit(2, 1, 4, 0, 0, 0);
    checkpoint();
    h = model.make_exchange(0, 2, 1);
    model.send(0, h);
    checkpoint();
    model.repeat_send(0, h, 8, 1);
    checkpoint();
    model.credit(2, 1, 8, 0, 0, 0);
    checkpoint();
    if (model.credit_base[2 * 8 + 1][0] != 3) fail("DR-5 model does not end at 3");

    // signed compare: member 0 at -5 against member 1 at 0
    model.credit(2, 2, 0, 0, 0, 0);
    h = model.make_exchange(1, 2, 2);
    model.send(1, h);
    model.repeat_send(1, h, 5, 1);
    checkpoint();
    e = model.make_exchange(1, 2, 2);
    model.send(1, e, 2);
    checkpoint();

    // saturation at +127, then debits from it
    info("credit at +127 and -128");
    model.credit(2, 3, 100, 0, 0, 0);
    model.credit(2, 3, 100, 0, 0, 0);
    model.credit(2, 3, 60, 0, 0, 0, 3);
    checkpoint();
    h = model.make_exchange(0, 2, 3);
    model.repeat_send(0, h, 5, 0);
    checkpoint();

    // saturation at -128 by 140 hits, then a return of 10
    lo = model.make_exchange(1, 2, 5);
    model.repeat_send(1, lo, 140, 0);
    checkpoint();
    model.credit(2, 5, 10, 0, 0, 0);
    checkpoint();
    if (model.credit_base[2 * 8 + 5][0] != -118) fail("saturation model does not end at -118");

    // DR-1: back-to-back frame-level frames of one exchange, offsets 0 and
    // 31, with a return to the row in every port cycle of the window
    info("DR-1: back-to-back frame-level picks with returns in flight");
    model.credit(1, 5, 20, 20, 0, 0);
    model.credit(0, 5, 20, 20, 0, 0);
    checkpoint();
    e = model.make_exchange(0, 1, 5);
    model.repeat_send(0, e, 8, 0);
    for (int k = 0; k < 8; k++) model.credit(1, 5, 0, 0, 1, 1);
    e = model.make_exchange(1, 0, 5);
    model.repeat_send(1, e, 8, 0);
    for (int k = 0; k < 8; k++) model.credit(0, 5, 0, 0, 1, 1);
    checkpoint();

    // both lanes on one row: same cycle, lane 1 later, lane 0 later
    info("both lanes on one credit row");
    for (int vc = 0; vc < 3; vc++) model.credit(1, vc, 10, 10, 0, 0);
    checkpoint();
    for (int vc = 0; vc < 3; vc++) begin
      for (int k = 0; k < 4; k++) begin
        exchange_t e0;
        exchange_t e1;
        e0 = model.make_exchange(0, 1, vc);
        e1 = model.make_exchange(1, 1, vc);
        model.send(0, e0, 60 + ((vc == 2) ? k % 3 : 0), 1'b0, 1'b1);
        model.send(1, e1, 60 + ((vc == 1) ? k % 3 : 0), 1'b0, 1'b1);
      end
      checkpoint();
      model.credit(1, vc, 4, 4, 0, 0);
    end
    checkpoint();

    // a return and debits on one row in the same cycles
    info("returns and debits on one row together");
    model.credit(2, 6, 30, 0, 0, 0);
    checkpoint();
    h = model.make_exchange(0, 2, 6);
    model.send(0, h);
    model.repeat_send(0, h, 20, 0);
    for (int k = 0; k < 20; k++) model.credit(2, 6, 1, 0, 0, 0);
    e = model.make_exchange(1, 2, 6);
    model.repeat_send(1, e, 12, 1);
    checkpoint();

    // frame-level trunk of three members
    model.credit(3, 0, 5, 9, 7, 100);
    checkpoint();
    e = model.make_exchange(1, 3, 0);
    model.repeat_send(1, e, 10, 0);
    checkpoint();

    credit_cross_lane();

    // DR-6: the first credit word after a 150-cycle idle gap, and a burst of
    // words that fills the credit FIFO
    info("DR-6: first credit word after idle, then a burst");
    model.credit(0, 7, 3, 4, 5, 6, 150);
    for (int k = 0; k < 40; k++) model.credit(k % 4, 7, 1, 2, 3, 4);
    checkpoint();
  endtask

  // Timed picks across lanes. Rows of trunks 4 to 11 (two members, offsets
  // 0, even trunks frame-level, odd trunks exchange mode with new exchanges
  // that bind) start at credit 2 and 1, or 2 and 2. Lane A picks member 0,
  // and lane B picks 0 to 30 port cycles later on the same row. From one
  // core cycle later on, B must see A's debit and nothing else: at 2 and 1
  // a phantom debit of A's member turns B to member 1, at 2 and 2 a missed
  // debit keeps B on member 0. The lanes are idle between rounds, so every
  // pick is known to the core cycle and checked without open events.
  task automatic credit_cross_lane();
    int delays [9];
    info("timed picks across lanes on one row");
    delays = '{0, 1, 2, 3, 4, 5, 8, 16, 30};
    for (int t = 4; t < 12; t++) model.trunk_simple(t, 0, 0, 0, 0, 2, t % 2 == 0);
    for (int d = 4; d < 12; d++) model.set_route(d, d);
    for (int t = 4; t < 12; t++)
      for (int vc = 0; vc < 8; vc++) model.credit(t, vc, 2, 1 + (vc + t) % 2, 0, 0);
    checkpoint();
    for (int k = 0; k < 64; k++) begin
      int first;
      int trunk;
      int vc;
      exchange_t ea;
      exchange_t eb;
      trunk = 4 + k / 8;
      vc = k % 8;
      first = (k / 2) % 2;
      ea = model.make_exchange(first, trunk, vc);
      eb = model.make_exchange(1 - first, trunk, vc);
      model.send_timed(first, ea, 2, 1'b0, 1'b0, 1'b1);
      model.send_timed(1 - first, eb, 2 + delays[k % 9], 1'b0, 1'b0, 1'b1);
      drain();
      port_cycles(4);
    end
    checkpoint();
  endtask
