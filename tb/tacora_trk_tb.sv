// =============================================================================
// tacora_trk_tb.sv
// Top-level self-checking testbench of tacora_trk
// =============================================================================

`timescale 1ns/1ps

module tacora_trk_tb;

  import tacora_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk_core takes +period_ns. clk_cfg toggles on every rising core edge, so
  // its rising edges meet every second core edge. clk_port runs at 1176 ps
  // with a 502 ps phase: 1176 and 889 share the factor 7, and a phase of 5
  // mod 7 keeps every port edge at least 2 ps away from every core edge.
  real    clock_period_ns;
  int     core_ps;
  int     core_high_ps;
  int     port_ps;
  int     port_phase_ps;
  int     core_start_ps;

  logic   clk_core;
  logic   clk_cfg;
  logic   clk_port;

  int     core_count;
  int     cfg_count;
  longint cfg_edge_ps;
  int     port_count;
  int     port_core [1024];

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) clock_period_ns = 0.8889;
    core_ps       = int'(clock_period_ns * 1000.0 + 0.5);
    core_high_ps  = core_ps / 2;
    port_ps       = 1176;
    port_phase_ps = 502;
    core_start_ps = 100;
    core_count    = 0;
    cfg_count     = 0;
    cfg_edge_ps   = -1;
    port_count    = 0;
    clk_core      = 1'b0;
    clk_cfg       = 1'b0;
    #(core_start_ps * 1ps);
    forever begin
      core_count = core_count + 1;
      if (!clk_cfg) begin
        cfg_count = cfg_count + 1;
        cfg_edge_ps = now_ps();
      end
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
      #((core_ps - core_high_ps) * 1ps);
    end
  end

  initial begin
    clk_port = 1'b0;
    #(port_phase_ps * 1ps);
    forever begin
      port_count = port_count + 1;
      port_core[port_count % 1024] = core_count;
      clk_port = 1'b1;
      #((port_ps / 2) * 1ps);
      clk_port = 1'b0;
      #((port_ps - port_ps / 2) * 1ps);
    end
  end

  // $realtime is read into a variable first, because Verilator 5.046 takes
  // it in whole nanoseconds inside a product and so lost up to 999 ps.
  function automatic longint now_ps();
    realtime t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // Core edges strictly before time t (ps).
  function automatic int core_edges_before(longint t);
    if (t <= core_start_ps) return 0;
    return int'((t - core_start_ps - 1) / core_ps) + 1;
  endfunction

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic port_cycles(int n);
    repeat (n) @(posedge clk_port);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n) @(posedge clk_cfg);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Minimum lengths: rst_core_n and rst_port_n 8 clk_port cycles, rst_cfg_n
  // 8 clk_cfg cycles.
  localparam int RESET_MIN_PORT = 8;
  localparam int RESET_MIN_CFG  = 8;

  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_port_n;

  int   core_assert_port;
  int   port_assert_port;
  int   cfg_assert_cfg;
  int   core_release_core;
  int   cfg_release_cfg;
  int   port_release_port;
  int   core_release_port;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        ing_valid [2];
  logic [95:0] ing_data  [2];
  wire         ing_ready [2];
  logic        crd_valid;
  logic [63:0] crd_data;
  wire         crd_ready;
  wire         dec_valid [2];
  wire  [63:0] dec_data  [2];
  logic        dec_ready [2];

  logic        cfg_awvalid;
  wire         cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  wire         cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  wire         cfg_bvalid;
  logic        cfg_bready;
  wire  [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  wire         cfg_arready;
  logic [11:0] cfg_araddr;
  wire         cfg_rvalid;
  logic        cfg_rready;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;

  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  tacora_trk dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_port    (clk_port),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_port_n  (rst_port_n),
    .ing0_valid  (ing_valid[0]),
    .ing0_data   (ing_data[0]),
    .ing0_ready  (ing_ready[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_data   (ing_data[1]),
    .ing1_ready  (ing_ready[1]),
    .crd_valid   (crd_valid),
    .crd_data    (crd_data),
    .crd_ready   (crd_ready),
    .dec0_valid  (dec_valid[0]),
    .dec0_data   (dec_data[0]),
    .dec0_ready  (dec_ready[0]),
    .dec1_valid  (dec_valid[1]),
    .dec1_data   (dec_data[1]),
    .dec1_ready  (dec_ready[1]),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  tb_model model = new("", 1, 889);
  string   test_name;
  bit      finishing;

  task automatic fail(string message);
    model.time_ns = $realtime;
    model.fail(message);
  endtask

  task automatic note(string message);
    model.time_ns = $realtime;
    model.note(message);
  endtask

  task automatic info(string message);
    $display("INFO %0.3f ns [%s] %s", $realtime, test_name, message);
  endtask

  always @(posedge clk_port) begin
    model.time_ns = $realtime;
    if (model.stop_requested) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  // ===========================================================================
  // Bench sections
  // ===========================================================================

  `include "tb_links.svh"
  `include "tb_axi.svh"
  `include "tb_support.svh"
  `include "tb_tests_traffic.svh"
  `include "tb_tests_config.svh"
  `include "tb_tests_reset.svh"
  `include "tb_tests_review.svh"
  `include "tb_tests_corners.svh"

  // ===========================================================================
  // Run control
  // ===========================================================================

  int seed;
  int watchdog_us;

  task automatic finish_bench();
    if (finishing) return;
    finishing = 1'b1;
    model.summary();
    if (model.errors == 0) begin
      $display("RESULT %s: %0d notes", test_name, model.notes);
      $display("BENCH PASS");
    end else begin
      $display("RESULT %s: %0d errors, %0d notes", test_name, model.errors, model.notes);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real period_ns;
    finishing = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    model.configure(test_name, seed, int'(period_ns * 1000.0 + 0.5));
    model.port_ps = 1176;
    model.core_start_ps = 100;
    links_init();
    axi_init();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_port_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    core_assert_port  = 0;
    port_assert_port  = 0;
    cfg_assert_cfg    = 0;
    core_release_core = 0;
    cfg_release_cfg   = 0;
    port_release_port = 0;
    core_release_port = 0;
    // the clock process sets the periods at time 0
    #1ps;
    info($sformatf("seed %0d, clk_core %0d ps, clk_cfg %0d ps, clk_port %0d ps",
                   seed, core_ps, 2 * core_ps, port_ps));
    case (test_name)
      "workload":  test_workload(8);
      "rows64":    test_workload(4);
      "exchange":  test_exchange();
      "deskew":    test_deskew();
      "credit":    test_credit();
      "axi":       test_axi();
      "reset_mid": test_reset_mid();
      "reset_min": test_reset_min();
      "review":    test_review();
      "vectors":   test_vectors();
      "corners":   test_corners();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_bench();
  end

  // Watchdog on simulated time; every test finishes well inside it.
  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 400;
    #(watchdog_us * 1us);
    fail("watchdog: the test did not finish");
    finish_bench();
  end

endmodule
