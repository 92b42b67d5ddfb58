// =============================================================================
// tb_support.svh
// Resets, configuration and scoreboard steps
// =============================================================================

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Reset edges are placed 300 ps after a port edge, clear of every clock edge.
  task automatic reset_assert(bit core, bit port, bit cfg);
    if (core) begin
      model.reset_begin();
      rst_core_n = 1'b0;
      core_assert_port = port_count;
    end
    if (port) begin
      model.reset_begin();
      rst_port_n = 1'b0;
      port_assert_port = port_count;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_assert_cfg = cfg_count;
      model.cfg_reset(core_count);
    end
  endtask

  // A port reset is folded in before a core reset, which then clears the
  // models that the port reset left unknown.
  task automatic reset_release(bit core, bit port, bit cfg);
    if (port) begin
      rst_port_n = 1'b1;
      port_release_port = port_count;
      model.reset_end(1'b0, core_count);
    end
    if (core) begin
      rst_core_n = 1'b1;
      core_release_core = core_count;
      core_release_port = port_count;
      model.reset_end(1'b1, core_count);
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
      cfg_release_cfg = cfg_count;
      model.cfg_reset_done(core_count + 8);
    end
  endtask

  // Resets at their minimum lengths, all starting together: rst_core_n and
  // rst_port_n for 8 port cycles, rst_cfg_n for 8 cfg cycles. extra_port
  // lengthens all of them.
  task automatic reset_pulse(bit core, bit port, bit cfg, int extra_port = 0);
    longint start_ps;
    longint core_end_ps;
    longint cfg_end_ps;
    start_ps = now_ps();
    reset_assert(core, port, cfg);
    core_end_ps = start_ps + longint'(RESET_MIN_PORT + extra_port) * port_ps;
    cfg_end_ps  = start_ps + longint'(RESET_MIN_CFG) * 2 * core_ps + longint'(extra_port) * port_ps;
    if (!cfg || core_end_ps <= cfg_end_ps) begin
      #((core_end_ps - start_ps) * 1ps);
      reset_release(core, port, 1'b0);
      if (cfg) begin
        #((cfg_end_ps - core_end_ps) * 1ps);
        reset_release(1'b0, 1'b0, 1'b1);
      end
    end else begin
      #((cfg_end_ps - start_ps) * 1ps);
      reset_release(1'b0, 1'b0, 1'b1);
      #((core_end_ps - cfg_end_ps) * 1ps);
      reset_release(core, port, 1'b0);
    end
  endtask

  task automatic after_port_edge();
    @(posedge clk_port);
    #(300ps);
  endtask

  // Waits for the sweep after rst_core_n and for the ports to come up.
  task automatic wait_ready(int limit_core = 600);
    int waited;
    waited = 0;
    while (!(ing_ready[0] && ing_ready[1] && crd_ready)) begin
      @(posedge clk_core);
      waited = waited + 1;
      if (waited > limit_core) begin
        fail($sformatf("ports not ready %0d core cycles after reset (ing0 %0b ing1 %0b crd %0b)",
                       limit_core, ing_ready[0], ing_ready[1], crd_ready));
        return;
      end
    end
  endtask

  task automatic wait_cfg_ready();
    repeat (12) @(posedge clk_cfg);
  endtask

  // Power-on reset: all three resets from time 0, then sweep.
  task automatic power_on(int length_port = 16);
    bit [31:0] status;
    #((length_port * port_ps + 300) * 1ps);
    reset_release(1'b1, 1'b1, 1'b1);
    wait_cfg_ready();
    axi_read(REG_STATUS, status);
    if (!status[0] && core_count - core_release_core < 100)
      fail($sformatf("STATUS %h: sweep bit is 0 %0d core cycles after rst_core_n",
                     status, core_count - core_release_core));
    wait_ready();
    model.expect_value(REG_STATUS, 32'h0, 32'h3);
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  // ===========================================================================
  // Scoreboard steps
  // ===========================================================================

  // Waits until every queued word has been sent and every descriptor that
  // cannot have been dropped by a reset has its decision.
  task automatic drain(int limit_port = 4000);
    int waited;
    waited = 0;
    while (!links_idle() || model.outstanding() != 0) begin
      @(posedge clk_port);
      waited = waited + 1;
      if (waited > limit_port) begin
        fail($sformatf("drain: %0d descriptors without a decision after %0d port cycles (links idle %0b)",
                       model.outstanding(), limit_port, links_idle()));
        model.list_outstanding();
        model.detach_all(core_count);
        return;
      end
    end
  endtask

  always @(posedge clk_port) begin
    if (port_count % 64 == 0) model.check_deadlines(core_count);
  end

  // Stops the sustained sources, waits for the last decisions and for the
  // credit that the transmit side still owes, then drains.
  task automatic workload_stop();
    int waited;
    ing_source[0] = 1'b0;
    ing_source[1] = 1'b0;
    waited = 0;
    while ((model.outstanding() != 0 || model.workload_owes() || model.crd_queue.size() != 0 || crd_loaded) &&
           waited < 8000) begin
      @(posedge clk_port);
      waited = waited + 1;
    end
    crd_source = 1'b0;
    drain();
    model.workload_active = 1'b0;
  endtask

  task automatic do_check_xt_set(int lane, int set);
    bit [63:0] word_a;
    bit [63:0] word_b;
    if (model.xt_loose[lane][set]) return;
    dbg_read(2 * lane, set, word_a);
    dbg_read(2 * lane + 1, set, word_b);
    model.compare_xt_set(lane, set, word_a, word_b);
  endtask

  task automatic do_check_credit_table(bit all_rows);
    bit [63:0] word;
    for (int row = 0; row < 128; row++) begin
      if (!all_rows && !model.credit_touched[row]) continue;
      dbg_read(TABLE_CREDIT, row, word);
      model.compare_credit_row(row, word);
    end
  endtask

  task automatic check_one_counter(bit [11:0] addr);
    bit [31:0] value;
    axi_read(addr, value);
    if (int'(value) != model.expected_counter(addr))
      fail($sformatf("counter at %h reads %0d, expected %0d", addr, value, model.expected_counter(addr)));
  endtask

  task automatic do_check_counters();
    if (!model.counters_known) return;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 7; i++) check_one_counter(lane_counter_addr(l, i));
    for (int p = 0; p < 16; p++) check_one_counter(port_counter_addr(p));
    check_one_counter(REG_CRD_WORDS);
  endtask

  task automatic do_clear_counters();
    model.write(REG_CNT_CLEAR, 32'h1);
    axi_sync();
    cfg_cycles(4);
    model.counters_cleared();
  endtask

  // Drains, lets the pending-change store retire, then checks the member
  // choices, the credit table and the counters.
  task automatic do_checkpoint(bit check_table, bit check_count);
    axi_sync();
    drain();
    core_cycles(400);
    model.check_credit_choices();
    model.fold_credit();
    if (check_table) do_check_credit_table(1'b0);
    if (check_count) do_check_counters();
  endtask

  // ===========================================================================
  // Service process
  // ===========================================================================

  // The scoreboard steps that read registers run in one process, as the
  // AXI accesses do, so that their code exists once.
  localparam int SERVICE_CHECKPOINT = 0;
  localparam int SERVICE_XT_SET     = 1;
  localparam int SERVICE_CREDIT     = 2;
  localparam int SERVICE_COUNTERS   = 3;
  localparam int SERVICE_CLEAR      = 4;

  int service_kind [$];
  int service_arg  [$];
  int service_issued;
  int service_done;

  task automatic service(int kind, int arg);
    int id;
    id = service_issued;
    service_issued = service_issued + 1;
    service_kind.push_back(kind);
    service_arg.push_back(arg);
    wait (service_done > id);
  endtask

  task automatic checkpoint(bit check_table = 1'b1, bit check_count = 1'b1);
    service(SERVICE_CHECKPOINT, {check_count, check_table});
  endtask

  task automatic check_xt_set(int lane, int set);
    service(SERVICE_XT_SET, 256 * lane + set);
  endtask

  task automatic check_credit_table(bit all_rows = 1'b0);
    service(SERVICE_CREDIT, all_rows);
  endtask

  task automatic check_counters();
    service(SERVICE_COUNTERS, 0);
  endtask

  task automatic clear_counters();
    service(SERVICE_CLEAR, 0);
  endtask

  initial begin : service_server
    int kind;
    int arg;
    service_issued = 0;
    service_done = 0;
    forever begin
      wait (service_kind.size() != 0);
      kind = service_kind.pop_front();
      arg = service_arg.pop_front();
      case (kind)
        SERVICE_CHECKPOINT: do_checkpoint(arg[0], arg[1]);
        SERVICE_XT_SET:     do_check_xt_set(arg / 256, arg % 256);
        SERVICE_CREDIT:     do_check_credit_table(arg[0]);
        SERVICE_COUNTERS:   do_check_counters();
        default:            do_clear_counters();
      endcase
      service_done = service_done + 1;
    end
  end
