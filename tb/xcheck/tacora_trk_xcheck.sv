// =============================================================================
// tacora_trk_xcheck.sv
// Four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module tacora_trk_xcheck;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  reg clk_core = 1'b0;
  reg clk_cfg  = 1'b0;
  reg clk_port = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n  = 1'b0;
  reg rst_port_n = 1'b0;

  initial begin
    #0.1;
    forever begin
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #0.444;
      clk_core = 1'b0;
      #0.445;
    end
  end

  initial begin
    #0.502;
    forever begin
      clk_port = 1'b1;
      #0.588;
      clk_port = 1'b0;
      #0.588;
    end
  end

  // ===========================================================================
  // Device under test, inputs held idle
  // ===========================================================================

  reg  [95:0] ing0_data = 96'h0;
  reg  [95:0] ing1_data = 96'h0;
  reg  [63:0] crd_data  = 64'h0;
  reg         cfg_arvalid = 1'b0;
  reg  [11:0] cfg_araddr  = 12'h000;
  wire        ing0_ready, ing1_ready, crd_ready;
  wire        dec0_valid, dec1_valid;
  wire [63:0] dec0_data, dec1_data;
  wire        cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid;
  wire [1:0]  cfg_bresp, cfg_rresp;
  wire [31:0] cfg_rdata;
  wire [7:0]  scan_out;

  tacora_trk dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_port    (clk_port),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_port_n  (rst_port_n),
    .ing0_valid  (1'b0),
    .ing0_data   (ing0_data),
    .ing0_ready  (ing0_ready),
    .ing1_valid  (1'b0),
    .ing1_data   (ing1_data),
    .ing1_ready  (ing1_ready),
    .crd_valid   (1'b0),
    .crd_data    (crd_data),
    .crd_ready   (crd_ready),
    .dec0_valid  (dec0_valid),
    .dec0_data   (dec0_data),
    .dec0_ready  (1'b1),
    .dec1_valid  (dec1_valid),
    .dec1_data   (dec1_data),
    .dec1_ready  (1'b1),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (12'h000),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'h0),
    .cfg_wstrb   (4'h0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  wire [9:0] control = {ing0_ready, ing1_ready, crd_ready, dec0_valid, dec1_valid,
                        cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid};

  integer errors  = 0;
  integer samples = 0;
  reg     checking = 1'b0;

  // Each port is checked at the edges of its own clock.
  always @(posedge clk_port) begin
    if (checking) begin
      samples = samples + 1;
      if (^control[9:5] === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR %0.3f ns: port-side control output unknown: ing0_ready %b ing1_ready %b crd_ready %b dec0_valid %b dec1_valid %b",
                   $realtime, ing0_ready, ing1_ready, crd_ready, dec0_valid, dec1_valid);
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (checking) begin
      samples = samples + 1;
      if (^{control[4:0], cfg_bresp, cfg_rresp} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR %0.3f ns: AXI control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                   $realtime, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid);
      end
    end
  end

  // Resets low for 16 port cycles, then 200 core cycles for the
  // synchronizers and the table sweep, then 400 port cycles of checks with
  // one register read of ID in them.
  initial begin
    #(16 * 1.176 + 0.3);
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #(200 * 0.889);
    checking = 1'b1;
    repeat (100) @(posedge clk_port);
    @(posedge clk_cfg);
    #0.1;
    cfg_arvalid = 1'b1;
    repeat (8) @(posedge clk_cfg);
    #0.1;
    cfg_arvalid = 1'b0;
    repeat (300) @(posedge clk_port);
    if (samples == 0) errors = errors + 1;
    if (errors == 0) $display("XCHECK PASS: %0d samples, no unknown control output", samples);
    else $display("XCHECK FAIL: %0d samples with an unknown control output", errors);
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
