// ============================================================================
// tacora_hash.sv
// Seeded CRC-32 over the exchange identifier
// ============================================================================

module tacora_hash (
  input  logic [31:0] seed,
  input  logic [23:0] s_id,
  input  logic [23:0] d_id,
  input  logic [15:0] ox_id,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  logic [63:0] key;

  assign key = {s_id, d_id, ox_id};

  // Most significant key bit first, no reflection, no final inversion
  always_comb begin
    logic [31:0] state;
    logic        feedback;
    state = seed;
    for (int i = 63; i >= 0; i--) begin
      feedback = state[31] ^ key[i];
      state = {state[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
    end
    crc = state;
  end

endmodule
