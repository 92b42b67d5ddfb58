// ============================================================================
// tacora_config.sv : AXI4-Lite registers, event counters, table debug read
// ============================================================================

module tacora_config (
  // Configuration clock domain
  input  logic          clk,
  input  logic          rst,

  // AXI4-Lite slave
  input  logic          cfg_awvalid,
  output logic          cfg_awready,
  input  logic [11:0]   cfg_awaddr,
  input  logic          cfg_wvalid,
  output logic          cfg_wready,
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_wstrb,
  output logic          cfg_bvalid,
  input  logic          cfg_bready,
  output logic [1:0]    cfg_bresp,
  input  logic          cfg_arvalid,
  output logic          cfg_arready,
  input  logic [11:0]   cfg_araddr,
  output logic          cfg_rvalid,
  input  logic          cfg_rready,
  output logic [31:0]   cfg_rdata,
  output logic [1:0]    cfg_rresp,

  // Settings read by the core
  output logic [31:0]   hash_seed0,
  output logic [31:0]   hash_seed1,
  output logic [15:0]   epoch_len,
  output logic [7:0]    lifetime,
  output logic [319:0]  trunk_offsets,
  output logic [47:0]   trunk_count,
  output logic [15:0]   trunk_frame,
  output logic [383:0]  trunk_ports,
  output logic [1023:0] route_trunk,
  output logic [255:0]  route_valid,

  // Table debug read and status
  output logic          dbg_req,
  output logic [2:0]    dbg_table,
  output logic [6:0]    dbg_row,
  input  logic          dbg_ack,
  input  logic [63:0]   dbg_data,
  input  logic          sweep,

  // Event counters, core clock domain
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic [1:0]    ev_desc,
  input  logic [1:0]    ev_hit,
  input  logic [1:0]    ev_bound,
  input  logic [1:0]    ev_static,
  input  logic [1:0]    ev_frame,
  input  logic [1:0]    ev_noroute,
  input  logic [1:0]    ev_misroute,
  input  logic [1:0]    ev_stall,
  input  logic [7:0]    ev_port,
  input  logic          ev_crd
);

  localparam logic [31:0] BLOCK_ID = 32'h5452_4B01;

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_STATUS    = 10'h001;
  localparam logic [9:0] ADDR_SEED0     = 10'h002;
  localparam logic [9:0] ADDR_SEED1     = 10'h003;
  localparam logic [9:0] ADDR_AGE       = 10'h004;
  localparam logic [9:0] ADDR_DBG_CTRL  = 10'h005;
  localparam logic [9:0] ADDR_DBG_LO    = 10'h006;
  localparam logic [9:0] ADDR_DBG_HI    = 10'h007;
  localparam logic [9:0] ADDR_CNT_CLEAR = 10'h008;
  localparam logic [9:0] ADDR_CRD_WORDS = 10'h020;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        aw_valid_q;
  logic [9:0]  aw_word_q;
  logic        w_valid_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_valid_q;
  logic [9:0]  ar_word_q;

  always_ff @(posedge clk) begin
    aw_valid_q <= cfg_awvalid;
    aw_word_q  <= cfg_awaddr[11:2];
    w_valid_q  <= cfg_wvalid;
    w_data_q   <= cfg_wdata;
    w_strb_q   <= cfg_wstrb;
    ar_valid_q <= cfg_arvalid;
    ar_word_q  <= cfg_araddr[11:2];
  end

  // Registers are word aligned, so the low address bits are not read
  logic unused_byte_address;

  assign unused_byte_address = ^{cfg_awaddr[1:0], cfg_araddr[1:0]};

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // The valid pins are registered, so ready rises in the cycle after the
  // registered valids are seen. The handshake edge is the end of that cycle,
  // and the register is written at that edge.
  logic write_ready_q;
  logic write_accept;
  logic b_valid_q;

  assign write_accept = write_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= aw_valid_q & w_valid_q & ~write_ready_q & ~b_valid_q;
    end
  end

  // bready acts on the response valid without a register. A registered copy
  // would show the taken response for one more cycle, and a master that holds
  // bready high would take it twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
    end else if (write_accept) begin
      b_valid_q <= 1'b1;
    end else if (cfg_bready) begin
      b_valid_q <= 1'b0;
    end
  end

  assign cfg_awready = write_ready_q;
  assign cfg_wready  = write_ready_q;
  assign cfg_bvalid  = b_valid_q;
  assign cfg_bresp   = 2'b00;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic        write_any_byte;
  logic        write_seed0;
  logic        write_seed1;
  logic        write_age;
  logic        write_dbg_ctrl;
  logic        write_cnt_clear;
  logic        write_trunk;
  logic        write_route;
  logic [3:0]  write_trunk_index;
  logic [7:0]  write_route_index;

  assign write_any_byte    = |w_strb_q;
  assign write_seed0       = write_accept & (aw_word_q == ADDR_SEED0);
  assign write_seed1       = write_accept & (aw_word_q == ADDR_SEED1);
  assign write_age         = write_accept & (aw_word_q == ADDR_AGE);
  assign write_dbg_ctrl    = write_accept & (aw_word_q == ADDR_DBG_CTRL) & write_any_byte;
  assign write_cnt_clear   = write_accept & (aw_word_q == ADDR_CNT_CLEAR) & write_any_byte;
  assign write_trunk       = write_accept & (aw_word_q[9:5] == 5'b00010);
  assign write_route       = write_accept & (aw_word_q[9:8] == 2'b01);
  assign write_trunk_index = aw_word_q[4:1];
  assign write_route_index = aw_word_q[7:0];

  // --------------------------------------------------------------------------
  // Hash seeds and ageing
  // --------------------------------------------------------------------------

  // Registers are written as "if (rst | write) q <= rst ? reset : data", so
  // that the reset needs no clock of its own and synthesis can put every
  // byte behind a leaf clock gate.
  logic [31:0] seed0_q;
  logic [31:0] seed1_q;
  logic [15:0] epoch_len_q;
  logic [7:0]  lifetime_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst | (write_seed0 & w_strb_q[b])) begin
        seed0_q[8*b +: 8] <= rst ? 8'd0 : w_data_q[8*b +: 8];
      end
      if (rst | (write_seed1 & w_strb_q[b])) begin
        seed1_q[8*b +: 8] <= rst ? 8'd0 : w_data_q[8*b +: 8];
      end
    end
    if (rst | (write_age & w_strb_q[0])) begin
      epoch_len_q[7:0] <= rst ? 8'hFF : w_data_q[7:0];
    end
    if (rst | (write_age & w_strb_q[1])) begin
      epoch_len_q[15:8] <= rst ? 8'h03 : w_data_q[15:8];
    end
    if (rst | (write_age & w_strb_q[2])) begin
      lifetime_q <= rst ? 8'hFF : w_data_q[23:16];
    end
  end

  assign hash_seed0 = seed0_q;
  assign hash_seed1 = seed1_q;
  assign epoch_len  = epoch_len_q;
  assign lifetime   = lifetime_q;

  // --------------------------------------------------------------------------
  // Trunks
  // --------------------------------------------------------------------------

  logic [15:0][19:0] offsets_q;
  logic [15:0][2:0]  count_q;
  logic [15:0]       frame_q;
  logic [15:0][23:0] ports_q;

  for (genvar t = 0; t < 16; t++) begin : g_trunk
    logic write_cfg;
    logic write_ports;

    assign write_cfg   = write_trunk & (write_trunk_index == t) & ~aw_word_q[0];
    assign write_ports = write_trunk & (write_trunk_index == t) & aw_word_q[0];

    always_ff @(posedge clk) begin
      if (rst | (write_cfg & w_strb_q[0])) begin
        offsets_q[t][7:0] <= rst ? 8'd0 : w_data_q[7:0];
      end
      if (rst | (write_cfg & w_strb_q[1])) begin
        offsets_q[t][15:8] <= rst ? 8'd0 : w_data_q[15:8];
      end
      if (rst | (write_cfg & w_strb_q[2])) begin
        offsets_q[t][19:16] <= rst ? 4'd0 : w_data_q[19:16];
        count_q[t]          <= rst ? 3'd0 : w_data_q[22:20];
      end
      if (rst | (write_cfg & w_strb_q[3])) begin
        frame_q[t] <= rst ? 1'b0 : w_data_q[24];
      end
      for (int b = 0; b < 3; b++) begin
        if (rst | (write_ports & w_strb_q[b])) begin
          ports_q[t][8*b +: 8] <= rst ? 8'd0 : w_data_q[8*b +: 8];
        end
      end
    end

    // A member count above 4 is taken as 4. The register reads back as written.
    assign trunk_offsets[20*t +: 20] = offsets_q[t];
    assign trunk_count[3*t +: 3]     = (count_q[t] > 3'd4) ? 3'd4 : count_q[t];
    assign trunk_frame[t]            = frame_q[t];
    assign trunk_ports[24*t +: 24]   = ports_q[t];
  end

  // --------------------------------------------------------------------------
  // Routes
  // --------------------------------------------------------------------------

  logic [255:0][3:0] route_trunk_q;
  logic [255:0]      route_valid_q;

  for (genvar d = 0; d < 256; d++) begin : g_route
    always_ff @(posedge clk) begin
      if (rst | (write_route & (write_route_index == d) & w_strb_q[0])) begin
        route_trunk_q[d] <= rst ? 4'd0 : w_data_q[3:0];
        route_valid_q[d] <= rst ? 1'b0 : w_data_q[4];
      end
    end

    assign route_trunk[4*d +: 4] = route_trunk_q[d];
    assign route_valid[d]        = route_valid_q[d];
  end

  // --------------------------------------------------------------------------
  // Table debug read
  // --------------------------------------------------------------------------

  // Four-phase handshake with the core over the related 2:1 boundary. A new
  // read waits until dbg_ack of the last one has fallen, which also covers a
  // reset of either domain in the middle of a read.
  logic        dbg_req_q;
  logic [2:0]  dbg_table_q;
  logic [6:0]  dbg_row_q;
  logic [63:0] dbg_word_q;
  logic        dbg_busy;
  logic        dbg_start;

  assign dbg_busy  = dbg_req_q | dbg_ack;
  assign dbg_start = write_dbg_ctrl & ~dbg_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      dbg_req_q <= 1'b0;
    end else if (dbg_start) begin
      dbg_req_q <= 1'b1;
    end else if (dbg_ack) begin
      dbg_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | dbg_start) begin
      dbg_table_q <= rst ? 3'd0 : w_data_q[10:8];
      dbg_row_q   <= rst ? 7'd0 : w_data_q[6:0];
    end
    if (rst | (dbg_req_q & dbg_ack)) begin
      dbg_word_q <= rst ? 64'd0 : dbg_data;
    end
  end

  assign dbg_req   = dbg_req_q;
  assign dbg_table = dbg_table_q;
  assign dbg_row   = dbg_row_q;

  // --------------------------------------------------------------------------
  // Counter clear
  // --------------------------------------------------------------------------

  // One clk_cfg cycle long, so that the core sees it at two of its edges
  logic count_clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_clear_q <= 1'b0;
    end else begin
      count_clear_q <= write_cnt_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters (clk_core)
  // --------------------------------------------------------------------------

  logic [1:0][7:0]       lane_event_q;
  logic [1:0][3:0]       port_q;
  logic                  crd_event_q;
  logic [1:0][7:0][31:0] lane_count;
  logic [1:0][7:0][3:0]  lane_flags;
  logic [511:0]          lane_count_flat;
  logic [15:0][31:0]     port_count;
  logic [15:0][3:0]      port_flags;
  logic [31:0]           crd_count;
  logic [3:0]            crd_flags;

  // Counter step by bytes. The flags hold byte 0 = 0xFE (bit 3) and bytes 2
  // to 0 = 0xFF (bits 2:0), so that the carries into the upper bytes come
  // from flops and not from a 32-bit carry chain. The value stays exact in
  // every cycle, so a read needs no correction.
  function automatic logic [35:0] count_next(input logic [31:0] value,
                                             input logic [3:0]  flags,
                                             input logic [1:0]  step);
    logic [3:1]  carry;
    logic [31:0] next;
    carry[1] = (step[0] & flags[0]) | (step[1] & (flags[0] | flags[3]));
    carry[2] = carry[1] & flags[1];
    carry[3] = carry[2] & flags[2];
    if (step[1]) begin
      next[7:0] = value[7:0] + 8'd2;
    end else if (step[0]) begin
      next[7:0] = value[7:0] + 8'd1;
    end else begin
      next[7:0] = value[7:0];
    end
    next[15:8]  = carry[1] ? value[15:8] + 8'd1 : value[15:8];
    next[23:16] = carry[2] ? value[23:16] + 8'd1 : value[23:16];
    next[31:24] = carry[3] ? value[31:24] + 8'd1 : value[31:24];
    count_next = {next[7:0] == 8'hFE, &next[23:16], &next[15:8], &next[7:0], next};
  endfunction

  // Events are registered first, because the counters sit far from the lanes
  always_ff @(posedge clk_core) begin
    for (int n = 0; n < 2; n++) begin
      lane_event_q[n] <= {ev_stall[n], ev_misroute[n], ev_noroute[n], ev_frame[n],
                          ev_static[n], ev_bound[n], ev_hit[n], ev_desc[n]};
      port_q[n]       <= ev_port[4*n +: 4];
    end
    crd_event_q <= ev_crd;
  end

  for (genvar n = 0; n < 2; n++) begin : g_lane_counter
    for (genvar i = 0; i < 8; i++) begin : g_event
      always_ff @(posedge clk_core) begin
        if (rst_core | count_clear_q | lane_event_q[n][i]) begin
          {lane_flags[n][i], lane_count[n][i]} <= (rst_core | count_clear_q) ? 36'd0
                                                : count_next(lane_count[n][i], lane_flags[n][i], 2'd1);
        end
      end
    end
  end

  // Both lanes can read a descriptor of one ingress port in one cycle. The
  // step is registered per port, because the port decode feeds 16 counters.
  for (genvar p = 0; p < 16; p++) begin : g_port_counter
    logic [1:0] step;

    always_ff @(posedge clk_core) begin
      step <= {1'b0, lane_event_q[0][0] & (port_q[0] == p)}
            + {1'b0, lane_event_q[1][0] & (port_q[1] == p)};
    end

    always_ff @(posedge clk_core) begin
      if (rst_core | count_clear_q | (step != 2'd0)) begin
        {port_flags[p], port_count[p]} <= (rst_core | count_clear_q) ? 36'd0
                                        : count_next(port_count[p], port_flags[p], step);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core | count_clear_q | crd_event_q) begin
      {crd_flags, crd_count} <= (rst_core | count_clear_q) ? 36'd0 : count_next(crd_count, crd_flags, 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready_q;
  logic        read_accept;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [31:0] read_word;

  assign read_accept = read_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= ar_valid_q & ~read_ready_q & ~r_valid_q;
    end
  end

  // rready acts without a register, for the reason given at bready
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
    end else if (read_accept) begin
      r_valid_q <= 1'b1;
    end else if (cfg_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  // Lane counters are read from a flat copy, because some simulators
  // cannot select two packed dimensions by variables in one expression.
  assign lane_count_flat = lane_count;

  // Counters are sampled here across the related clk_core to clk_cfg
  // boundary as ordinary timed paths
  always_comb begin
    read_word = 32'd0;
    if (ar_word_q[9:8] == 2'b01) begin
      read_word[3:0] = route_trunk_q[ar_word_q[7:0]];
      read_word[4]   = route_valid_q[ar_word_q[7:0]];
    end else if (ar_word_q[9:5] == 5'b00010) begin
      if (ar_word_q[0]) begin
        read_word[23:0] = ports_q[ar_word_q[4:1]];
      end else begin
        read_word[19:0]  = offsets_q[ar_word_q[4:1]];
        read_word[22:20] = count_q[ar_word_q[4:1]];
        read_word[24]    = frame_q[ar_word_q[4:1]];
      end
    end else if (ar_word_q[9:4] == 6'b000011) begin
      read_word = port_count[ar_word_q[3:0]];
    end else if (ar_word_q[9:4] == 6'b000001) begin
      read_word = lane_count_flat[32*ar_word_q[3:0] +: 32];
    end else begin
      case (ar_word_q)
        ADDR_ID:        read_word = BLOCK_ID;
        ADDR_STATUS:    read_word[1:0] = {dbg_busy, sweep};
        ADDR_SEED0:     read_word = seed0_q;
        ADDR_SEED1:     read_word = seed1_q;
        ADDR_AGE:       read_word[23:0] = {lifetime_q, epoch_len_q};
        ADDR_DBG_LO:    read_word = dbg_word_q[31:0];
        ADDR_DBG_HI:    read_word = dbg_word_q[63:32];
        ADDR_CRD_WORDS: read_word = crd_count;
        default:        read_word = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | read_accept) begin
      r_data_q <= rst ? 32'd0 : read_word;
    end
  end

  assign cfg_arready = read_ready_q;
  assign cfg_rvalid  = r_valid_q;
  assign cfg_rdata   = r_data_q;
  assign cfg_rresp   = 2'b00;

endmodule
