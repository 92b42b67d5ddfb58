// ============================================================================
// tacora_reset_sync.sv : three-flop reset synchronizer
// ============================================================================

module tacora_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Plain flops without reset, because the scan flops have no asynchronous
  // reset. The raw input goes straight to the first stage, so the clock must
  // run while rst_n is low.
  logic [2:0] chain;

  always_ff @(posedge clk) begin
    chain <= {chain[1:0], rst_n};
  end

  assign rst = ~chain[2];

endmodule
