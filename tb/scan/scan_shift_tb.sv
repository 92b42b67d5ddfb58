// =============================================================================
// scan_shift_tb.sv
// Scan shift flush check of the gate-level tacora_trk
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int MIN_MARGIN = 64;

  // +lengths=L0,...,L7 gives the flop count of every chain from the chain
  // report, with -1 for a chain that has no line there. +flops is the number
  // of scan flops in the netlist. +margin sets the number of cycles shifted
  // beyond the longest chain.
  int    length [CHAINS];
  int    netlist_flops;
  int    chained_flops;
  int    margin;
  int    seed;
  string length_text;

  // ===========================================================================
  // Design
  // ===========================================================================

  // One shift clock drives all three domains
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  tacora_trk dut (
    .clk_core    (clk),
    .clk_cfg     (clk),
    .clk_port    (clk),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .rst_port_n  (1'b1),
    .ing0_valid  (1'b0),
    .ing0_data   (96'd0),
    .ing0_ready  (),
    .ing1_valid  (1'b0),
    .ing1_data   (96'd0),
    .ing1_ready  (),
    .crd_valid   (1'b0),
    .crd_data    (64'd0),
    .crd_ready   (),
    .dec0_valid  (),
    .dec0_data   (),
    .dec0_ready  (1'b0),
    .dec1_valid  (),
    .dec1_data   (),
    .dec1_ready  (1'b0),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_awaddr  (12'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_araddr  (12'd0),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // Each chain gets its own xorshift sequence, so two chains that are swapped
  // or merged do not carry the same bits.
  logic [31:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ===========================================================================
  // Diagnosis
  // ===========================================================================

  // A failing output is searched for a shifted copy of any chain's input, so
  // a wrong flop count or two crossed chains are named in the log.
  function automatic void explain(int chain, int total);
    bit same;
    bit found = 1'b0;
    for (int source = 0; source < CHAINS && !found; source++) begin
      for (int delay = 0; delay + MIN_MARGIN <= total && !found; delay++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          same = 1'b1;
          for (int cycle = delay; cycle < total && same; cycle++) begin
            same = seen[cycle][chain] === (sent[cycle - delay][source] ^ invert[0]);
          end
          if (same) begin
            if (invert) $display("  scan_out[%0d] follows scan_in[%0d] by %0d cycles, inverted",
                                 chain, source, delay);
            else        $display("  scan_out[%0d] follows scan_in[%0d] by %0d cycles", chain, source, delay);
            found = 1'b1;
          end
        end
      end
    end
    if (!found) $display("  scan_out[%0d] follows no shifted copy of any scan_in", chain);
  endfunction

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad  [CHAINS];
  int          cycles;
  int          longest;
  int          fields;
  bit          failed;
  logic [CHAINS-1:0] observed;
  logic        expected;

  initial begin
    if (!$value$plusargs("lengths=%s", length_text)) begin
      $display("SCAN FAIL: no +lengths given");
      $fatal(1);
    end
    fields = $sscanf(length_text, "%d,%d,%d,%d,%d,%d,%d,%d",
                     length[0], length[1], length[2], length[3],
                     length[4], length[5], length[6], length[7]);
    if (fields != CHAINS) begin
      $display("SCAN FAIL: +lengths=%s holds %0d values, not %0d", length_text, fields, CHAINS);
      $fatal(1);
    end
    if (!$value$plusargs("flops=%d", netlist_flops)) begin
      $display("SCAN FAIL: no +flops given");
      $fatal(1);
    end
    if (!$value$plusargs("margin=%d", margin)) margin = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (margin < MIN_MARGIN) margin = MIN_MARGIN;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain]       = 32'h9e3779b9 * (chain + 1) ^ seed;
      if (lfsr[chain] == 0) lfsr[chain] = 32'd1;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("scan: shifting %0d cycles, longest chain %0d flops", cycles, longest);

    // Drive in the low phase and sample just before the rising edge, so a
    // lockup latch in front of scan_out has settled as well.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = xorshift(lfsr[chain]);
        sent[cycle][chain] = lfsr[chain][31];
      end
      scan_in = sent[cycle];
      #4;
      observed = scan_out;
      seen[cycle] = observed;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ length[chain][0];
          compared[chain]++;
          if (observed[chain] !== expected) begin
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // =========================================================================
    // Verdict
    // =========================================================================

    failed = 1'b0;
    chained_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) chained_flops += length[chain];
      if (length[chain] < 0) begin
        $display("chain %0d  length  -  compared      0  mismatches      -  FAIL (no line in chain report)",
                 chain);
        explain(chain, cycles);
        failed = 1'b1;
      end else if (mismatches[chain] != 0 || compared[chain] < MIN_MARGIN) begin
        $display("chain %0d  length %6d  compared %6d  mismatches %6d  FAIL (first at cycle %0d)",
                 chain, length[chain], compared[chain], mismatches[chain], first_bad[chain]);
        explain(chain, cycles);
        failed = 1'b1;
      end else begin
        $display("chain %0d  length %6d  compared %6d  mismatches %6d  pass",
                 chain, length[chain], compared[chain], mismatches[chain]);
      end
    end

    // Chains that pass hold distinct flops, so equal counts mean that every
    // scan flop of the netlist is on a chain.
    if (chained_flops == netlist_flops) begin
      $display("scan flops %0d, on chains %0d  pass", netlist_flops, chained_flops);
    end else begin
      $display("scan flops %0d, on chains %0d  FAIL (%0d not accounted for)",
               netlist_flops, chained_flops, netlist_flops - chained_flops);
      failed = 1'b1;
    end

    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
