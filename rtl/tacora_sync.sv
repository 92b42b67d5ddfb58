// ============================================================================
// tacora_sync.sv : two-flop synchronizer
// ============================================================================

module tacora_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The chain carries no reset, so that only the foreign signal enters the
  // first stage. Users wait for it to settle after a reset.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
