// =============================================================================
// scan_icg.sv
// Latch-based clock gate model for the ASAP7 ICG cells
// =============================================================================

`timescale 1ns/1ps

// Yosys skips the ICG cells because their Liberty describes them with a
// statetable. run_scan.sh wraps this model once for every skipped ICG name.
module scan_icg (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
