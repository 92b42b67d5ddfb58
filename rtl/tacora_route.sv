// ============================================================================
// tacora_route.sv
// Domain to trunk lookup in the route table
// ============================================================================

module tacora_route (
  input  logic [7:0]    domain,
  input  logic [1023:0] route_trunk,
  input  logic [255:0]  route_valid,
  output logic [3:0]    trunk,
  output logic          valid
);

  // 16:1 within each group of domains, then 16:1 across the groups
  logic [15:0]      low;
  logic [15:0]      high;
  logic [15:0][4:0] group;
  logic [4:0]       entry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      low[i] = (domain[3:0] == 4'(i));
      high[i] = (domain[7:4] == 4'(i));
    end
    entry = 5'd0;
    for (int j = 0; j < 16; j++) begin
      group[j] = 5'd0;
      for (int i = 0; i < 16; i++) begin
        group[j] = group[j] | ({route_valid[16*j + i], route_trunk[4*(16*j + i) +: 4]} & {5{low[i]}});
      end
      entry = entry | (group[j] & {5{high[j]}});
    end
  end

  assign valid = entry[4];
  assign trunk = entry[3:0];

endmodule
