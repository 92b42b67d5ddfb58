// =============================================================================
// scan_cells_tb.sv
// Truth checks of the scan flop, latch and clock gate models
// =============================================================================

`timescale 1ns/1ps

module scan_cells_tb;

  // ===========================================================================
  // Cells
  // ===========================================================================

  localparam int FLAVOURS = 3;

  logic clk = 1'b0;
  logic d, se, si, ena;
  wire  [FLAVOURS-1:0] flop_qn, latch_q, gate_clk;
  int   errors = 0;

  `define SCAN_CELLS(index, suffix) \
    SDFHx1_ASAP7_75t_``suffix flop_``suffix  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(flop_qn[index])); \
    DLLx1_ASAP7_75t_``suffix  latch_``suffix (.CLK(clk), .D(d), .Q(latch_q[index])); \
    ICGx1_ASAP7_75t_``suffix  gate_``suffix  (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gate_clk[index]));

  `SCAN_CELLS(0, R)
  `SCAN_CELLS(1, L)
  `SCAN_CELLS(2, SL)

  task automatic expect_all(input string what, input logic [FLAVOURS-1:0] actual, input logic value);
    if (actual !== {FLAVOURS{value}}) begin
      $display("cell check: %s is %b, expected %b in every flavour", what, actual, value);
      errors++;
    end
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  initial begin
    // SDFHx1 takes SI in shift and D otherwise, and QN inverts
    for (int code = 0; code < 8; code++) begin
      {d, se, si} = code[2:0];
      ena = 1'b0;
      #5 clk = 1'b1;
      #1 expect_all($sformatf("SDFHx1 QN after D=%b SE=%b SI=%b", d, se, si), flop_qn, !(se ? si : d));
      d  = !d;
      si = !si;
      #1 expect_all("SDFHx1 QN holds while CLK is high", flop_qn, !(se ? !si : !d));
      #3 clk = 1'b0;
      #1 expect_all("SDFHx1 QN holds at the falling edge", flop_qn, !(se ? !si : !d));
    end

    // DLLx1 is transparent while CLK is low
    clk = 1'b0;
    for (int value = 0; value < 2; value++) begin
      d = value[0];
      #1 expect_all("DLLx1 Q while CLK is low", latch_q, d);
    end
    d = 1'b1;
    #1 clk = 1'b1;
    #1 d = 1'b0;
    #1 expect_all("DLLx1 Q holds while CLK is high", latch_q, 1'b1);
    clk = 1'b0;
    #1 expect_all("DLLx1 Q after CLK falls", latch_q, 1'b0);

    // ICGx1 passes CLK when ENA or SE was high before the rising edge
    for (int code = 0; code < 4; code++) begin
      {ena, se} = code[1:0];
      #1 expect_all("ICGx1 GCLK while CLK is low", gate_clk, 1'b0);
      clk = 1'b1;
      #1 expect_all($sformatf("ICGx1 GCLK with ENA=%b SE=%b", ena, se), gate_clk, ena | se);
      {ena, se} = ~code[1:0];
      #1 expect_all("ICGx1 GCLK ignores ENA and SE while CLK is high", gate_clk, code[1] | code[0]);
      clk = 1'b0;
    end

    if (errors) begin
      $display("CELLS FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("CELLS PASS");
    $finish;
  end

endmodule
