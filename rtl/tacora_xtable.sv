// ============================================================================
// tacora_xtable.sv
// Exchange table: lookup, forwarding, replacement, write-back
// ============================================================================

module tacora_xtable
  import tacora_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        sweep_active,
  input  logic [6:0]  sweep_row,
  input  logic        dbg_read,
  input  logic [6:0]  dbg_row,
  output logic [63:0] rdata_a,
  output logic [63:0] rdata_b,

  // CFG: macro read
  input  logic        read_enable,
  input  logic [6:0]  read_set,

  // Stage control
  input  logic        hold_back,
  input  logic        look_first,

  // Frame in LOOK
  input  logic [6:0]  look_set,
  input  logic [11:0] look_tag,
  input  logic [3:0]  look_trunk,

  // Frame in CORR
  input  logic [6:0]  corr_set,
  input  logic [11:0] corr_tag,
  input  logic [3:0]  corr_trunk,
  input  logic [2:0]  corr_count,
  input  logic [7:0]  corr_epoch,
  input  logic [7:0]  corr_lifetime,

  // Frame in PICK
  input  logic [6:0]  pick_set,
  input  logic [11:0] pick_tag,
  input  logic [3:0]  pick_trunk,
  input  logic [2:0]  pick_count,
  input  logic [7:0]  pick_epoch,
  output logic        pick_hit,
  output logic [1:0]  pick_hit_member,
  output logic        pick_free,

  // PICK result: write the hit way or bind the free way
  input  logic        write_valid,
  input  logic        write_bind,
  input  logic [1:0]  write_member,
  output logic        write_busy
);

  // --------------------------------------------------------------------------
  // Entry helpers
  // --------------------------------------------------------------------------
  function automatic logic entry_owner(input logic [31:0] entry,
                                       input logic [11:0] tag,
                                       input logic [3:0]  trunk);
    entry_owner = entry[XT_VALID]
                && (entry[XT_TAG_LSB +: TAG_BITS] == tag)
                && (entry[XT_TRUNK_LSB +: TRUNK_BITS] == trunk);
  endfunction

  function automatic logic age_live(input logic [7:0] entry_age,
                                    input logic [7:0] frame_epoch,
                                    input logic [7:0] frame_lifetime);
    logic [7:0] elapsed;
    elapsed = frame_epoch - entry_age;
    age_live = (elapsed <= frame_lifetime);
  endfunction

  function automatic logic [1:0] lowest_way(input logic [2:0] vector);
    if (vector[0]) begin
      lowest_way = 2'd0;
    end else if (vector[1]) begin
      lowest_way = 2'd1;
    end else if (vector[2]) begin
      lowest_way = 2'd2;
    end else begin
      lowest_way = 2'd3;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Macros: a holds ways 0 and 1, b ways 2 and 3
  // --------------------------------------------------------------------------
  logic        cw_valid;
  logic [6:0]  cw_set;
  logic [1:0]  cw_way;
  logic [31:0] cw_entry;
  logic        lw_valid;
  logic [6:0]  lw_set;
  logic [1:0]  lw_way;
  logic [31:0] lw_entry;

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        wen_a;
  logic        wen_b;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  assign macro_ren = read_enable || dbg_read;
  assign macro_raddr = dbg_read ? dbg_row : read_set;

  assign wen_a = sweep_active || (cw_valid && !cw_way[1]);
  assign wen_b = sweep_active || (cw_valid && cw_way[1]);
  assign macro_waddr = sweep_active ? sweep_row : cw_set;
  assign macro_wdata = sweep_active ? 64'd0 : {cw_entry, cw_entry};

  always_comb begin
    if (sweep_active) begin
      macro_wmask = {64{1'b1}};
    end else if (cw_way[0]) begin
      macro_wmask = {{32{1'b1}}, 32'd0};
    end else begin
      macro_wmask = {32'd0, {32{1'b1}}};
    end
  end

  tacora_sram_128x64 u_xt_a (
    .read_clk     (clk),
    .read_enable  (macro_ren),
    .read_addr    (macro_raddr),
    .read_data    (rdata_a),
    .write_clk    (clk),
    .write_enable (wen_a),
    .write_addr   (macro_waddr),
    .write_data   (macro_wdata),
    .write_mask   (macro_wmask)
  );

  tacora_sram_128x64 u_xt_b (
    .read_clk     (clk),
    .read_enable  (macro_ren),
    .read_addr    (macro_raddr),
    .read_data    (rdata_b),
    .write_clk    (clk),
    .write_enable (wen_b),
    .write_addr   (macro_waddr),
    .write_data   (macro_wdata),
    .write_mask   (macro_wmask)
  );

  // --------------------------------------------------------------------------
  // Way state kept from LOOK on
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       owner;
    logic [7:0] age;
    logic [1:0] member;
    logic [4:0] frames;
  } way_t;

  function automatic way_t way_of(input logic [31:0] entry,
                                  input logic [11:0] tag,
                                  input logic [3:0]  trunk);
    way_of.valid = entry[XT_VALID];
    way_of.owner = entry_owner(entry, tag, trunk);
    way_of.age = entry[XT_AGE_LSB +: EPOCH_BITS];
    way_of.member = entry[XT_MEMBER_LSB +: MEMBER_BITS];
    way_of.frames = entry[XT_FRAMES_LSB +: FRAMES_BITS];
  endfunction

  // --------------------------------------------------------------------------
  // LOOK: set view with writes the read missed, owner compare
  // --------------------------------------------------------------------------
  // The macro read misses the write at its own edge (lw) and the write at
  // the end of this cycle (cw). Later writes are merged in CORR and PICK.
  way_t [3:0]       look_q;
  way_t [3:0]       look_view;
  logic [3:0][31:0] look_read;

  always_comb begin
    look_read = {rdata_b, rdata_a};
    if (lw_valid && (lw_set == look_set)) begin
      look_read[lw_way] = lw_entry;
    end
    for (int w = 0; w < WAYS; w++) begin
      look_view[w] = look_first ? way_of(look_read[w], look_tag, look_trunk) : look_q[w];
    end
    if (cw_valid && (cw_set == look_set)) begin
      look_view[cw_way] = way_of(cw_entry, look_tag, look_trunk);
    end
  end

  always_ff @(posedge clk) begin
    look_q <= look_view;
  end

  // --------------------------------------------------------------------------
  // CORR: merge, member and age checks
  // --------------------------------------------------------------------------
  way_t [3:0] corr_q;
  way_t [3:0] corr_view;
  logic [3:0] corr_match;
  logic [3:0] corr_free;

  always_comb begin
    corr_view = corr_q;
    if (cw_valid && (cw_set == corr_set)) begin
      corr_view[cw_way] = way_of(cw_entry, corr_tag, corr_trunk);
    end
    for (int w = 0; w < WAYS; w++) begin
      logic live;
      logic member_ok;
      live = age_live(corr_view[w].age, corr_epoch, corr_lifetime);
      member_ok = ({1'b0, corr_view[w].member} < corr_count);
      corr_match[w] = corr_view[w].valid && corr_view[w].owner && member_ok && live;
      corr_free[w] = !corr_view[w].valid || !live;
    end
  end

  always_ff @(posedge clk) begin
    corr_q <= hold_back ? corr_view : look_view;
  end

  // Flags of the PICK frame's own write against the CORR frame, prepared
  // one cycle early so that PICK only checks the member
  logic pre_same_set;
  logic pre_owner;
  logic pre_live;

  assign pre_same_set = (pick_set == corr_set);
  assign pre_owner = (pick_tag == corr_tag) && (pick_trunk == corr_trunk);
  assign pre_live = age_live(pick_epoch, corr_epoch, corr_lifetime);

  // --------------------------------------------------------------------------
  // PICK: last merge, hit and free way
  // --------------------------------------------------------------------------
  logic [3:0][1:0] pick_member_q;
  logic [3:0][4:0] pick_frames_q;
  logic [3:0]      pick_match_q;
  logic [3:0]      pick_free_q;
  logic            pick_pre_same_set_q;
  logic            pick_pre_owner_q;
  logic            pick_pre_live_q;
  logic [3:0][1:0] pick_member_view;
  logic [3:0][4:0] pick_frames_view;
  logic [3:0]      pick_match;
  logic [3:0]      pick_free_way;
  logic [1:0]      hit_way;
  logic [1:0]      free_way;
  logic [1:0]      hit_member;
  logic [4:0]      hit_frames;

  always_comb begin
    pick_member_view = pick_member_q;
    pick_frames_view = pick_frames_q;
    pick_match = pick_match_q;
    pick_free_way = pick_free_q;
    if (cw_valid && pick_pre_same_set_q) begin
      pick_member_view[cw_way] = cw_entry[XT_MEMBER_LSB +: MEMBER_BITS];
      pick_frames_view[cw_way] = cw_entry[XT_FRAMES_LSB +: FRAMES_BITS];
      pick_match[cw_way] = pick_pre_owner_q && pick_pre_live_q && ({1'b0, cw_entry[XT_MEMBER_LSB +: MEMBER_BITS]} < pick_count);
      pick_free_way[cw_way] = !pick_pre_live_q;
    end
  end

  assign hit_way = lowest_way(pick_match[2:0]);
  assign free_way = lowest_way(pick_free_way[2:0]);
  assign hit_member = pick_member_view[hit_way];
  assign hit_frames = pick_frames_view[hit_way];
  assign pick_hit = |pick_match;
  assign pick_free = |pick_free_way;
  assign pick_hit_member = hit_member;

  always_ff @(posedge clk) begin
    if (hold_back) begin
      pick_member_q <= pick_member_view;
      pick_frames_q <= pick_frames_view;
      pick_match_q <= pick_match;
      pick_free_q <= pick_free_way;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        pick_member_q[w] <= corr_view[w].member;
        pick_frames_q[w] <= corr_view[w].frames;
      end
      pick_match_q <= corr_match;
      pick_free_q <= corr_free;
      pick_pre_same_set_q <= pre_same_set;
      pick_pre_owner_q <= pre_owner;
      pick_pre_live_q <= pre_live;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back, one cycle after PICK
  // --------------------------------------------------------------------------
  logic [31:0] new_entry;

  always_comb begin
    new_entry = 32'd0;
    new_entry[XT_VALID] = 1'b1;
    new_entry[XT_TAG_LSB +: TAG_BITS] = pick_tag;
    new_entry[XT_TRUNK_LSB +: TRUNK_BITS] = pick_trunk;
    new_entry[XT_AGE_LSB +: EPOCH_BITS] = pick_epoch;
    if (write_bind) begin
      new_entry[XT_MEMBER_LSB +: MEMBER_BITS] = write_member;
      new_entry[XT_FRAMES_LSB +: FRAMES_BITS] = 5'd1;
    end else begin
      new_entry[XT_MEMBER_LSB +: MEMBER_BITS] = hit_member;
      new_entry[XT_FRAMES_LSB +: FRAMES_BITS] = (hit_frames == 5'd31) ? 5'd31 : hit_frames + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid <= 1'b0;
      lw_valid <= 1'b0;
    end else begin
      cw_valid <= write_valid;
      lw_valid <= cw_valid;
    end
  end

  assign write_busy = cw_valid || lw_valid;

  always_ff @(posedge clk) begin
    cw_set <= pick_set;
    cw_way <= write_bind ? free_way : hit_way;
    cw_entry <= new_entry;
    lw_set <= cw_set;
    lw_way <= cw_way;
    lw_entry <= cw_entry;
  end

endmodule
