// =============================================================================
// tb_tests_reset.svh
// Reset tests: each domain alone in traffic, minimum lengths
// =============================================================================

  // Small configuration that every recovery check uses.
  task automatic reset_configure();
    model.trunk_simple(0, 0, 31, 15, 7, 4, 1'b1);
    model.trunk_simple(1, 0, 31, 10, 20, 4, 1'b0);
    model.set_route(0, 0);
    model.set_route(1, 1);
  endtask

  task automatic background_start(int ready_percent = 70);
    model.workload_init(8, 3, 0);
    model.workload_active = 1'b1;
    ing_source[0] = 1'b1;
    ing_source[1] = 1'b1;
    crd_source = 1'b1;
    set_ready(0, READY_RANDOM, ready_percent);
    set_ready(1, READY_RANDOM, ready_percent);
  endtask

  task automatic background_stop();
    set_ready(0, READY_ALWAYS);
    set_ready(1, READY_ALWAYS);
    workload_stop();
  endtask

  // After a reset: config back if rst_cfg_n was pulsed, ports up, and a few
  // descriptors and a credit word through on both lanes.
  task automatic recovery_check(bit cfg_was_reset, int descriptors = 2);
    exchange_t e;
    if (cfg_was_reset) begin
      wait_cfg_ready();
      reset_configure();
    end
    wait_ready(800);
    for (int k = 0; k < descriptors; k++) begin
      e = model.make_exchange(0, k % 3, k % 8);
      model.send(0, e);
      e = model.make_exchange(1, (k + 1) % 3, (k + 3) % 8);
      model.send(1, e);
    end
    model.credit(0, 0, 1, 1, 1, 1);
    drain();
  endtask

  // ===========================================================================
  // Each reset alone in traffic
  // ===========================================================================

  task automatic test_reset_mid();
    bit [31:0] value;
    bit ok;
    exchange_t e;

    power_on();
    reset_configure();
    checkpoint();

    // rst_core_n alone: counters read in the first cfg cycle after it, the
    // held ingress and credit words go in when ready rises
    info("rst_core_n alone in traffic");
    background_start();
    port_cycles(300);
    after_port_edge();
    reset_pulse(1'b1, 1'b0, 1'b0, 12);
    axi_read_status(lane_counter_addr(0, CNT_DESC), value, ok);
    if (!ok) fail("AXI read in the first cycle after rst_core_n did not complete");
    else if (value != 0) fail($sformatf("DESC0 reads %0d right after rst_core_n", value));
    wait_ready();
    port_cycles(300);
    background_stop();
    checkpoint();

    // rst_port_n alone
    info("rst_port_n alone in traffic");
    background_start();
    port_cycles(300);
    after_port_edge();
    reset_pulse(1'b0, 1'b1, 1'b0, 12);
    wait_ready();
    port_cycles(300);
    background_stop();
    checkpoint();
    clear_counters();

    // rst_cfg_n alone: registers return to reset values, so domains 0 and 1
    // have no route until written again. A write is presented in the first
    // cfg cycle after the reset.
    info("rst_cfg_n alone in traffic");
    background_start();
    port_cycles(300);
    after_port_edge();
    reset_pulse(1'b0, 1'b0, 1'b1, 12);
    axi_write_status(route_addr(0), 32'h10, 4'hF, ok);
    if (!ok) fail("AXI write in the first cycle after rst_cfg_n did not complete");
    model.expect_value(route_addr(0), 32'h10);
    model.expect_value(trunk_cfg_addr(1), 32'h0);
    port_cycles(200);
    reset_configure();
    port_cycles(200);
    background_stop();
    checkpoint();

    // Case: a reset of one domain with the other idle and both FIFO
    // pointers away from 0. The FIFOs must come out empty: no old descriptor
    // is read again and no old decision is sent again.
    info("idle reset with FIFO pointers at 5");
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 5; k++) begin
        e = model.make_exchange(0, k % 2, k);
        model.send(0, e);
        e = model.make_exchange(1, k % 2, k);
        model.send(1, e);
        model.credit(0, k, 1, 0, 0, 0);
      end
      drain();
      port_cycles(300);
      after_port_edge();
      if (round == 0) reset_pulse(1'b1, 1'b0, 1'b0);
      else reset_pulse(1'b0, 1'b1, 1'b0);
      wait_ready();
      port_cycles(400);
      clear_counters();
      for (int k = 0; k < 5; k++) begin
        e = model.make_exchange(0, k % 2, k + 3);
        model.send(0, e, 2);
        e = model.make_exchange(1, k % 2, k + 3);
        model.send(1, e, 2);
      end
      model.credit(1, 7, 2, 0, 0, 0);
      checkpoint();
    end
  endtask

  // ===========================================================================
  // Minimum lengths
  // ===========================================================================

  // kind: 0 rst_core_n, 1 rst_port_n, 2 rst_cfg_n, 3 all three
  task automatic pulse_kind(int kind);
    case (kind)
      0: reset_pulse(1'b1, 1'b0, 1'b0);
      1: reset_pulse(1'b0, 1'b1, 1'b0);
      2: reset_pulse(1'b0, 1'b0, 1'b1);
      default: reset_pulse(1'b1, 1'b1, 1'b1);
    endcase
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      0: return "rst_core_n";
      1: return "rst_port_n";
      2: return "rst_cfg_n";
      default: return "all resets";
    endcase
  endfunction

  task automatic test_reset_min();
    exchange_t e;
    bit [31:0] value;
    bit [63:0] word;
    int accepted;
    int shift_ps;

    // From the start state of the simulator, all three resets together at
    // their minimum lengths.
    info("power-on with the resets at their minimum lengths");
    #((RESET_MIN_PORT * port_ps + 1) * 1ps);
    reset_release(1'b1, 1'b1, 1'b0);
    #((RESET_MIN_CFG * 2 * core_ps - RESET_MIN_PORT * port_ps) * 1ps);
    reset_release(1'b0, 1'b0, 1'b1);
    wait_cfg_ready();
    model.expect_value(REG_ID, ID_VALUE);
    model.expect_value(REG_STATUS, 32'h0, 32'h2);
    wait_ready();
    reset_configure();
    recovery_check(1'b0, 4);
    checkpoint();

    // A descriptor on each lane and a credit word cross at one port edge;
    // the reset starts k port cycles later, so that over k it meets every
    // cycle of the ingress, credit and decision crossings.
    for (int kind = 0; kind < 4; kind++) begin
      info($sformatf("%s at minimum length across the port and core crossings", kind_name(kind)));
      for (int k = 0; k < 16; k++) begin
        shift_ps = model.rand_range(50, port_ps - 50);
        e = model.make_exchange(0, k % 2, k % 8);
        model.send(0, e);
        e = model.make_exchange(1, (k + 1) % 2, k % 8);
        model.send(1, e);
        model.credit(0, k % 8, 1, 1, 0, 0);
        accepted = ing_accepted[0];
        while (ing_accepted[0] == accepted) @(posedge clk_port);
        port_cycles(k);
        #(shift_ps * 1ps);
        pulse_kind(kind);
        recovery_check(kind >= 2);
      end
      checkpoint();
    end

    // AXI writes cross to the core; the reset starts k cfg cycles after the
    // write transfer.
    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 1) continue;
      info($sformatf("%s at minimum length across a register write", kind_name(kind)));
      for (int k = 0; k < 6; k++) begin
        fork
          model.write(route_addr(40 + k), 32'h11);
          begin
            @(posedge clk_cfg);
            while (!(cfg_awvalid && cfg_awready)) @(posedge clk_cfg);
            cfg_cycles(k);
            #(model.rand_range(50, 2 * core_ps - 50) * 1ps);
            pulse_kind(kind);
          end
        join
        recovery_check(kind >= 2, 1);
        model.expect_value(route_addr(40 + k), (kind >= 2) ? 32'h0 : 32'h11);
      end
      checkpoint();
    end

    // Table debug read handshake between clk_cfg and clk_core; the reset
    // starts k cfg cycles after DBG_CTRL. dbg_busy must clear and a new
    // debug read must work.
    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 1) continue;
      info($sformatf("%s at minimum length across a table debug read", kind_name(kind)));
      for (int k = 0; k < 8; k++) begin
        fork
          model.write(REG_DBG_CTRL, (32'(TABLE_CREDIT) << 8) | 32'(k));
          begin
            @(posedge clk_cfg);
            while (!(cfg_awvalid && cfg_awready)) @(posedge clk_cfg);
            cfg_cycles(k);
            #(model.rand_range(50, 2 * core_ps - 50) * 1ps);
            pulse_kind(kind);
          end
        join
        recovery_check(kind >= 2, 1);
        dbg_read(TABLE_CREDIT, 0, word);
      end
      checkpoint();
    end
  endtask
