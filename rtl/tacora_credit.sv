// ============================================================================
// tacora_credit.sv
// Pending-change store, credit row update, sweep, debug read
// ============================================================================

module tacora_credit
  import tacora_pkg::*;
(
  input  logic          clk,
  input  logic          clk_sweep,
  input  logic          rst,
  input  logic [7:0]    now,

  input  logic          crd_empty,
  output logic          crd_read,
  // Bits 63:39 of a credit-return word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   crd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          ev_crd,
  output logic          busy,

  output logic          sweep_active,
  output logic [6:0]    sweep_row,

  input  logic          dbg_req,
  input  logic [2:0]    dbg_table,
  input  logic [6:0]    dbg_row,
  output logic          dbg_ack,
  output logic [63:0]   dbg_data,
  output logic [1:0]    lane_dbg_read,
  output logic [6:0]    lane_dbg_row,
  input  logic [127:0]  lane_xt_rdata_a,
  input  logic [127:0]  lane_xt_rdata_b,

  input  logic [1:0]    lane_debit_valid,
  input  logic [13:0]   lane_debit_row,
  input  logic [3:0]    lane_debit_member,
  input  logic [1:0]    lane_stamp_valid,
  input  logic [13:0]   lane_stamp_row,
  input  logic [3:0]    lane_stamp_member,
  input  logic [15:0]   lane_stamp_time,
  output logic [1:0]    stampq_valid,
  output logic [13:0]   stampq_row,
  output logic [15:0]   stampq_time,
  input  logic [13:0]   lane_deb_row,
  output logic [31:0]   lane_deb_data,
  input  logic [13:0]   lane_time_row,
  output logic [31:0]   lane_time_data,

  output logic          ct_wen,
  output logic [6:0]    ct_waddr,
  output logic [63:0]   ct_wdata,
  output logic [63:0]   lw_word
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Row word as read by every port: {dirty, plive, live, departed, time, debits}
  localparam int ROW_WORD = 34;

  // Lowest set bit of a 128-bit vector as {found, index}
  function automatic logic [7:0] first_set(input logic [127:0] vector);
    logic [15:0] group_any;
    logic [2:0]  group_index [16];
    logic [6:0]  index;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[8*g +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (vector[8*g + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    index = 7'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        index = {4'(g), group_index[g]};
      end
    end
    first_set = {|group_any, index};
  endfunction

  // Row decode through two predecoders, which costs far less than a shift
  function automatic logic [ROWS-1:0] row_decode(input logic enable, input logic [6:0] row);
    logic [7:0]  low;
    logic [15:0] high;
    for (int i = 0; i < 8; i++) begin
      low[i] = (row[2:0] == 3'(i));
    end
    for (int j = 0; j < 16; j++) begin
      high[j] = enable && (row[6:3] == 4'(j));
    end
    for (int r = 0; r < ROWS; r++) begin
      row_decode[r] = low[r % 8] && high[r / 8];
    end
  endfunction

  // Predecoded row lines {high[15:0], low[7:0]}
  function automatic logic [23:0] row_lines(input logic [6:0] row);
    for (int i = 0; i < 8; i++) begin
      row_lines[i] = (row[2:0] == 3'(i));
    end
    for (int j = 0; j < 16; j++) begin
      row_lines[8 + j] = (row[6:3] == 4'(j));
    end
  endfunction

  function automatic logic [ROWS-1:0] lines_decode(input logic enable, input logic [23:0] lines);
    for (int r = 0; r < ROWS; r++) begin
      lines_decode[r] = enable && lines[r % 8] && lines[8 + r / 8];
    end
  endfunction

  // Read of one row word: 8:1 within each group of rows, then 16:1
  function automatic logic [ROW_WORD-1:0] row_read(input logic [ROWS-1:0][ROW_WORD-1:0] words,
                                                  input logic [6:0] row);
    row_read = lines_read(words, row_lines(row));
  endfunction

  function automatic logic [ROW_WORD-1:0] lines_read(input logic [ROWS-1:0][ROW_WORD-1:0] words,
                                                    input logic [23:0] lines);
    logic [7:0]                 low;
    logic [15:0]                high;
    logic [15:0][ROW_WORD-1:0]  group;
    low = lines[7:0];
    high = lines[23:8];
    lines_read = '0;
    for (int j = 0; j < 16; j++) begin
      group[j] = '0;
      for (int i = 0; i < 8; i++) begin
        group[j] = group[j] | (words[8*j + i] & {ROW_WORD{low[i]}});
      end
      lines_read = lines_read | (group[j] & {ROW_WORD{high[j]}});
    end
  endfunction

  // --------------------------------------------------------------------------
  // Table sweep after reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_sweep) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending-change store
  // --------------------------------------------------------------------------
  // Per row: debit count per member (4 bits each), latest pending departure
  // time, members departed since the last row update, dirty. Per member: two
  // age flags for the member's deskew time. No reset: the sweep clears it.
  logic [ROWS-1:0][15:0] deb_q;
  logic [ROWS-1:0][7:0]  ptime_q;
  logic [ROWS-1:0][3:0]  departed_q;
  logic [ROWS-1:0][7:0]  flags_q;
  logic [ROWS-1:0]       dirty_q;
  logic [ROWS-1:0][3:0]  live;
  logic [ROWS-1:0]       plive;

  logic [ROWS-1:0][ROW_WORD-1:0] row_words;
  logic [ROWS-1:0]       near;
  logic                  tick;
  logic                  flags_any_q;

  logic                  s1_valid;
  logic [6:0]            s1_row;
  logic [23:0]           s1_lines;
  logic [ROWS-1:0]       s1_hot;

  // Stamps of the previous cycle
  logic [1:0]            sq_valid;
  logic [1:0][6:0]       sq_row;
  logic [1:0][1:0]       sq_member;
  logic [1:0][7:0]       sq_time;
  logic                  sq_same_row;
  logic [1:0][7:0]       sq_new_time;
  logic [1:0][7:0]       sq_new_rank;
  logic [1:0][7:0]       sq_rank;
  logic [1:0][7:0]       sq_cur_time;
  logic [1:0][7:0]       sq_cur_rank;
  logic [1:0]            sq_cur_live;
  logic [1:0]            sq_fwd;
  logic [1:0][7:0]       sq_fwd_time;
  logic [1:0][7:0]       sq_fwd_rank;

  // Debits of both lanes are registered here, so a debit enters the store
  // two edges after it is sent. The lanes add the debits of both cycles to
  // their sample of the store, which keeps the view at PICK exact.
  logic [1:0]            dq_valid;
  logic [1:0][23:0]      dq_lines;
  logic [1:0][1:0]       dq_member;

  // The age tick is registered one cycle ahead. It is exact whenever a flag
  // is set, because the gate then runs at every edge, and it keeps the gate
  // open for the cycle in which it acts.
  logic                  tick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= (now[5:0] == 6'd62);
    end
  end

  assign tick = tick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_valid <= 2'b00;
      dq_valid <= 2'b00;
    end else begin
      sq_valid <= lane_stamp_valid;
      dq_valid <= lane_debit_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      sq_row[k] <= lane_stamp_row[7*k +: 7];
      sq_member[k] <= lane_stamp_member[2*k +: 2];
      sq_time[k] <= lane_stamp_time[8*k +: 8];
      dq_lines[k] <= row_lines(lane_debit_row[7*k +: 7]);
      dq_member[k] <= lane_debit_member[2*k +: 2];
    end
  end

  // Row time of each incoming stamp, read in its arrival cycle and ranked
  // against now with the stamps themselves. The read misses the stamp merge
  // at its own edge, so that merge is forwarded with its rank.
  //
  // A rank taken one or two cycles early compares the same way, because a
  // live time never ranks below 58 or above 225, where the window would
  // wrap. A forwarded rank is one cycle older than the other ranks, so it is
  // compared with >= in place of >, and lowered by one when it is kept.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [ROW_WORD-1:0] word;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [6:0]          row;
      logic                hit0;
      logic                hit1;
      row = lane_stamp_row[7*k +: 7];
      word = row_read(row_words, row);
      hit0 = sq_valid[0] && (sq_row[0] == row);
      hit1 = sq_valid[1] && (sq_row[1] == row);
      sq_rank[k] <= time_rank(lane_stamp_time[8*k +: 8], now);
      sq_cur_time[k] <= word[23:16];
      sq_cur_rank[k] <= time_rank(word[23:16], now);
      sq_cur_live[k] <= word[32];
      sq_fwd[k] <= hit0 || hit1;
      sq_fwd_time[k] <= hit0 ? sq_new_time[0] : sq_new_time[1];
      sq_fwd_rank[k] <= hit0 ? sq_new_rank[0] : sq_new_rank[1];
    end
  end

  assign stampq_valid = sq_valid;
  assign stampq_row = {sq_row[1], sq_row[0]};
  assign stampq_time = {sq_time[1], sq_time[0]};

  // Merged time of each stamp's row: the latest of the row time, the own
  // stamp and the other lane's stamp on the same row, all ranked at once
  assign sq_same_row = (sq_valid == 2'b11) && (sq_row[0] == sq_row[1]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [7:0] own_rank;
      logic [7:0] other_rank;
      logic       own_over_current;
      logic       other_over_current;
      logic       own_wins;
      logic       other_wins;
      own_rank = sq_rank[k];
      other_rank = sq_rank[1 - k];
      if (sq_fwd[k]) begin
        own_over_current = (own_rank >= sq_fwd_rank[k]);
        other_over_current = (other_rank >= sq_fwd_rank[k]);
      end else begin
        own_over_current = !sq_cur_live[k] || (own_rank > sq_cur_rank[k]);
        other_over_current = !sq_cur_live[k] || (other_rank > sq_cur_rank[k]);
      end
      own_wins = own_over_current;
      other_wins = sq_same_row && (other_rank > own_rank) && other_over_current;
      if (other_wins) begin
        sq_new_time[k] = sq_time[1 - k];
        sq_new_rank[k] = other_rank;
      end else if (own_wins) begin
        sq_new_time[k] = sq_time[k];
        sq_new_rank[k] = own_rank;
      end else if (sq_fwd[k]) begin
        sq_new_time[k] = sq_fwd_time[k];
        sq_new_rank[k] = sq_fwd_rank[k] - 8'd1;
      end else begin
        sq_new_time[k] = sq_cur_time[k];
        sq_new_rank[k] = sq_cur_rank[k];
      end
    end
  end

  // One-hot decodes of the row changes of this cycle
  logic [ROWS-1:0]              clear_hot;
  logic [1:0][ROWS-1:0]         stamp_hot;
  logic [1:0][ROWS*MEMBERS-1:0] depart_hot;
  logic [1:0][ROWS*MEMBERS-1:0] debit_hot;

  assign clear_hot = sweep_active ? row_decode(1'b1, sweep_row) : s1_hot;

  for (genvar k = 0; k < 2; k++) begin : g_source
    logic [ROWS-1:0] debit_rows;
    assign stamp_hot[k] = row_decode(sq_valid[k], sq_row[k]);
    assign debit_rows = lines_decode(dq_valid[k], dq_lines[k]);
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      for (genvar m = 0; m < MEMBERS; m++) begin : g_member
        assign depart_hot[k][MEMBERS*r + m] = stamp_hot[k][r] && (sq_member[k] == 2'(m));
        assign debit_hot[k][MEMBERS*r + m] = debit_rows[r] && (dq_member[k] == 2'(m));
      end
    end
  end

  // Row state
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [3:0] depart_here;
    logic [3:0] debit_both;
    logic [3:0] debit_one;

    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      assign live[r][m] = |flags_q[r][2*m +: 2];
      assign depart_here[m] = depart_hot[0][MEMBERS*r + m] || depart_hot[1][MEMBERS*r + m];
      assign debit_both[m] = debit_hot[0][MEMBERS*r + m] && debit_hot[1][MEMBERS*r + m];
      assign debit_one[m] = debit_hot[0][MEMBERS*r + m] ^ debit_hot[1][MEMBERS*r + m];
    end

    assign plive[r] = |(departed_q[r] & live[r]);
    assign row_words[r] = {dirty_q[r], plive[r], live[r], departed_q[r], ptime_q[r], deb_q[r]};
    assign near[r] = deb_q[r][3] | deb_q[r][7] | deb_q[r][11] | deb_q[r][15];

    // Row enable, so that synthesis gates the clock of each row
    logic row_debit;
    logic row_depart;
    logic row_update;

    assign row_debit = |(debit_both | debit_one);
    assign row_depart = |depart_here;
    assign row_update = clear_hot[r] || row_debit || row_depart;

    always_ff @(posedge clk) begin
      if (row_update) begin
        for (int m = 0; m < MEMBERS; m++) begin
          logic [3:0] count;
          count = clear_hot[r] ? 4'd0 : deb_q[r][4*m +: 4];
          deb_q[r][4*m +: 4] <= count + {2'b00, debit_both[m], debit_one[m]};
        end
        departed_q[r] <= (clear_hot[r] ? 4'd0 : departed_q[r]) | depart_here;
        dirty_q[r] <= (dirty_q[r] && !clear_hot[r]) || row_debit || row_depart;
      end
      if (stamp_hot[0][r] || stamp_hot[1][r]) begin
        ptime_q[r] <= stamp_hot[0][r] ? sq_new_time[0] : sq_new_time[1];
      end
    end

    // Age flags survive row updates. They have no reset and no sweep
    // clear: the sweep lasts 128 cycles, which holds two shifts, so every
    // flag is clear when it ends.
    always_ff @(posedge clk) begin
      if (tick || row_depart) begin
        for (int m = 0; m < MEMBERS; m++) begin
          flags_q[r][2*m + 1] <= depart_here[m] || (!tick && flags_q[r][2*m + 1]);
          flags_q[r][2*m] <= depart_here[m] || (tick ? flags_q[r][2*m + 1] : flags_q[r][2*m]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_any_q <= 1'b0;
    end else begin
      flags_any_q <= |flags_q;
    end
  end

  // Lane read ports
  for (genvar n = 0; n < LANES; n++) begin : g_lane_port
    logic [6:0] deb_row;
    logic [6:0] time_row;
    assign deb_row = lane_deb_row[7*n +: 7];
    assign time_row = lane_time_row[7*n +: 7];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ROW_WORD-1:0] deb_word;
    logic [ROW_WORD-1:0] time_word;
    /* verilator lint_on UNUSEDSIGNAL */
    assign deb_word = row_read(row_words, deb_row);
    assign time_word = row_read(row_words, time_row);
    assign lane_deb_data[16*n +: 16] = deb_word[15:0];
    assign lane_time_data[16*n +: 16] = time_word[31:16];
  end

  // --------------------------------------------------------------------------
  // Credit-return words
  // --------------------------------------------------------------------------
  logic [1:0]       ret_count;
  logic [1:0][38:0] ret_entry;
  logic             ret_take;
  logic             ret_push;

  assign crd_read = !crd_empty && (ret_count != 2'd2) && !sweep_active;
  assign ret_push = crd_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_count <= 2'd0;
    end else begin
      ret_count <= ret_count + 2'(ret_push) - 2'(ret_take);
    end
  end

  always_ff @(posedge clk) begin
    if (ret_take) begin
      ret_entry[0] <= ret_entry[1];
    end
    if (ret_push) begin
      if (ret_count == 2'd0 || (ret_count == 2'd1 && ret_take)) begin
        ret_entry[0] <= crd_data[38:0];
      end else begin
        ret_entry[1] <= crd_data[38:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row update pipeline: select, snapshot and read, write
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    DBG_IDLE,
    DBG_XT_READ,
    DBG_XT_CAPTURE,
    DBG_CT_HOLD,
    DBG_CT_READ,
    DBG_CT_CAPTURE,
    DBG_ACK
  } dbg_state_t;

  dbg_state_t     dbg_state;

  logic           s1_return;
  logic [31:0]    s1_counts;
  logic           s2_valid;
  logic [6:0]     s2_row;
  logic           s2_return;
  logic [31:0]    s2_counts;
  logic [15:0]    s2_debits;
  logic [7:0]     s2_ptime;
  logic [3:0]     s2_departed;
  logic           s2_forward;
  logic           lw_valid;

  logic [6:0]      scan_row;
  logic            scan_dirty;
  logic [7:0]      near_pick;
  logic [7:0]      near_pick_q;
  logic [ROWS-1:0] near_hot;
  logic            select_hold;
  logic            select_valid;
  logic [6:0]      select_row;
  logic            select_return;
  logic            select_scan;
  logic [6:0]      ret_row;

  assign ret_row = row_index(ret_entry[0][CRD_TRUNK_LSB +: TRUNK_BITS], ret_entry[0][CRD_VC_LSB +: VC_BITS]);

  // Select: a row near its limit, then a waiting return, then the scan
  // pointer, which moves one row in every cycle left free. The near row is
  // found one cycle ahead from the store state, leaving out the rows that
  // are being selected or cleared, so the select starts from flops. A near
  // row named late only costs a slot, since every snapshot is exact.
  assign s1_hot = lines_decode(s1_valid, s1_lines);
  assign near_hot = row_decode(near_pick_q[7], near_pick_q[6:0]);
  assign near_pick = first_set(near & ~s1_hot & ~near_hot);

  always_ff @(posedge clk) begin
    if (rst) begin
      near_pick_q <= 8'd0;
    end else begin
      near_pick_q <= near_pick;
    end
  end
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_WORD-1:0] scan_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_word = row_read(row_words, scan_row);
  assign scan_dirty = scan_word[33] && !(s1_valid && (s1_row == scan_row));
  assign select_hold = sweep_active || (dbg_state == DBG_CT_HOLD);

  always_comb begin
    select_valid = 1'b0;
    select_row = scan_row;
    select_return = 1'b0;
    select_scan = 1'b0;
    if (select_hold) begin
      select_valid = 1'b0;
    end else if (near_pick_q[7]) begin
      select_valid = 1'b1;
      select_row = near_pick_q[6:0];
      select_return = (ret_count != 2'd0) && (ret_row == near_pick_q[6:0]);
    end else if (ret_count != 2'd0) begin
      select_valid = 1'b1;
      select_row = ret_row;
      select_return = 1'b1;
    end else begin
      select_valid = scan_dirty;
      select_scan = 1'b1;
    end
  end

  assign ret_take = select_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      scan_row <= 7'd0;
    end else begin
      s1_valid <= select_valid;
      if (select_scan) begin
        scan_row <= scan_row + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_row <= select_row;
    s1_lines <= row_lines(select_row);
    s1_return <= select_return;
    s1_counts <= ret_entry[0][31:0];
  end

  // Snapshot: take the row's pending change and clear it at the same edge
  // as the ctu read, so that every change is either in the snapshot or
  // stays in the store.
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !sweep_active;
    end
  end

  // The snapshot leaves out the dirty and live bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_WORD-1:0] s1_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign s1_word = lines_read(row_words, s1_lines);

  // The net change is formed in the write cycle, beside the ctu read. The
  // match with the write at the read edge is registered here.
  always_ff @(posedge clk) begin
    s2_row <= s1_row;
    s2_return <= s1_return;
    s2_counts <= s1_return ? s1_counts : 32'd0;
    s2_debits <= s1_word[15:0];
    s2_ptime <= s1_word[23:16];
    s2_departed <= s1_word[27:24];
    s2_forward <= ct_wen && (ct_waddr == s1_row);
  end

  // ctu: read by the update pipeline or by a debug read
  logic [63:0] ctu_rdata;
  logic        ctu_ren;
  logic [6:0]  ctu_raddr;

  assign ctu_ren = s1_valid || (dbg_state == DBG_CT_READ);
  assign ctu_raddr = (dbg_state == DBG_CT_READ) ? dbg_row : s1_row;

  tacora_sram_128x64 u_ctu (
    .read_clk     (clk),
    .read_enable  (ctu_ren),
    .read_addr    (ctu_raddr),
    .read_data    (ctu_rdata),
    .write_clk    (clk),
    .write_enable (ct_wen),
    .write_addr   (ct_waddr),
    .write_data   (ct_wdata),
    .write_mask   ({64{1'b1}})
  );

  // Write: one net change per row, saturated, into all three copies.
  // A row read at the edge of its previous write takes that write instead.
  logic [63:0] row_base;
  logic [63:0] row_word;

  assign row_base = s2_forward ? lw_word : ctu_rdata;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      logic [8:0] delta;
      logic [9:0] change;
      logic [9:0] current;
      logic [7:0] sum;
      logic [9:0] high_limit;
      logic [9:0] low_limit;
      logic [7:0] credit;
      delta = {1'b0, s2_counts[8*m +: 8]} - {5'd0, s2_debits[4*m +: 4]};
      change = {delta[8], delta};
      current = {{2{row_base[16*m + 7]}}, row_base[16*m +: 8]};
      sum = current[7:0] + change[7:0];
      // Saturation compares the credit with limits formed from the change
      // alone, beside the add, so it adds no depth after the sum
      high_limit = 10'sd127 - change;
      low_limit = -10'sd128 - change;
      if ($signed(current) > $signed(high_limit)) begin
        credit = 8'h7F;
      end else if ($signed(current) < $signed(low_limit)) begin
        credit = 8'h80;
      end else begin
        credit = sum;
      end
      row_word[16*m +: 8] = credit;
      row_word[16*m + 8 +: 8] = s2_departed[m] ? s2_ptime : row_base[16*m + 8 +: 8];
    end
  end

  assign ct_wen = sweep_active || s2_valid;
  assign ct_waddr = sweep_active ? sweep_row : s2_row;
  assign ct_wdata = sweep_active ? 64'd0 : row_word;
  assign ev_crd = s2_valid && s2_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_valid <= 1'b0;
    end else begin
      lw_valid <= ct_wen;
    end
  end

  always_ff @(posedge clk) begin
    lw_word <= ct_wdata;
  end

  // --------------------------------------------------------------------------
  // Table debug read
  // --------------------------------------------------------------------------
  logic       dbg_lane;
  logic [1:0] dbg_read_q;

  assign dbg_lane = dbg_table[1];
  assign lane_dbg_read = dbg_read_q;
  assign lane_dbg_row = dbg_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      dbg_state <= DBG_IDLE;
      dbg_ack <= 1'b0;
      dbg_read_q <= 2'b00;
    end else begin
      dbg_read_q <= 2'b00;
      case (dbg_state)
        DBG_IDLE: begin
          if (dbg_req && !sweep_active) begin
            if (dbg_table < DBG_CREDIT) begin
              dbg_read_q[dbg_lane] <= 1'b1;
              dbg_state <= DBG_XT_READ;
            end else if (dbg_table == DBG_CREDIT) begin
              dbg_state <= DBG_CT_HOLD;
            end else begin
              dbg_ack <= 1'b1;
              dbg_state <= DBG_ACK;
            end
          end
        end
        DBG_XT_READ: begin
          dbg_state <= DBG_XT_CAPTURE;
        end
        DBG_XT_CAPTURE: begin
          dbg_ack <= 1'b1;
          dbg_state <= DBG_ACK;
        end
        DBG_CT_HOLD: begin
          dbg_state <= DBG_CT_READ;
        end
        DBG_CT_READ: begin
          dbg_state <= DBG_CT_CAPTURE;
        end
        DBG_CT_CAPTURE: begin
          dbg_ack <= 1'b1;
          dbg_state <= DBG_ACK;
        end
        default: begin
          if (!dbg_req) begin
            dbg_ack <= 1'b0;
            dbg_state <= DBG_IDLE;
          end
        end
      endcase
    end
  end

  // An unmapped table returns 0
  always_ff @(posedge clk) begin
    if (dbg_state == DBG_IDLE && dbg_req && (dbg_table > DBG_CREDIT)) begin
      dbg_data <= 64'd0;
    end else if (dbg_state == DBG_XT_CAPTURE) begin
      case (dbg_table)
        DBG_XT0A: dbg_data <= lane_xt_rdata_a[63:0];
        DBG_XT0B: dbg_data <= lane_xt_rdata_b[63:0];
        DBG_XT1A: dbg_data <= lane_xt_rdata_a[127:64];
        default:  dbg_data <= lane_xt_rdata_b[127:64];
      endcase
    end else if (dbg_state == DBG_CT_CAPTURE) begin
      dbg_data <= ctu_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Clock-gate enable
  // --------------------------------------------------------------------------
  assign busy = sweep_active
              || (|lane_debit_valid)
              || (|lane_stamp_valid)
              || (|sq_valid)
              || (|dq_valid)
              || tick_q
              || (|dirty_q)
              || (ret_count != 2'd0)
              || !crd_empty
              || s1_valid
              || s2_valid
              || lw_valid
              || flags_any_q
              || dbg_req
              || dbg_ack
              || (dbg_state != DBG_IDLE);

endmodule
