// ============================================================================
// tacora_hash.sv
// Seeded CRC-32 over the exchange identifier
// ============================================================================

module tacora_hash (
  input  logic        clk,
  input  logic [31:0] seed,
  input  logic [23:0] s_id,
  input  logic [23:0] d_id,
  input  logic [15:0] ox_id,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Most significant key bit first, no reflection, no final inversion
  function automatic logic [31:0] crc_serial(input logic [31:0] start, input logic [63:0] key);
    logic [31:0] state;
    logic        feedback;
    state = start;
    for (int i = 63; i >= 0; i--) begin
      feedback = state[31] ^ key[i];
      state = {state[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
    end
    crc_serial = state;
  endfunction

  // The CRC is linear in seed and key, so each output bit is the parity of
  // a fixed set of inputs: key bits at 63:0, seed bits at 95:64
  function automatic logic [95:0] input_mask(input logic [4:0] out_bit);
    logic [31:0] column;
    input_mask = '0;
    for (int i = 0; i < 64; i++) begin
      column = crc_serial(32'd0, 64'd1 << i);
      input_mask[i] = column[out_bit];
    end
    for (int i = 0; i < 32; i++) begin
      column = crc_serial(32'd1 << i, 64'd0);
      input_mask[64 + i] = column[out_bit];
    end
  endfunction

  logic [63:0] key;
  logic [31:0] key_term;
  logic [31:0] seed_term;
  logic [31:0] seed_term_q;

  assign key = {s_id, d_id, ox_id};

  for (genvar o = 0; o < 32; o++) begin : g_bit
    localparam logic [95:0] MASK = input_mask(5'(o));
    assign key_term[o] = ^(key & MASK[63:0]);
    assign seed_term[o] = ^(seed & MASK[95:64]);
  end

  // Seed part from a core-side copy, so that HASH starts from flops. The
  // copy is taken at every lane edge, the RD edge of each frame included.
  always_ff @(posedge clk) begin
    seed_term_q <= seed_term;
  end

  assign crc = key_term ^ seed_term_q;

endmodule
