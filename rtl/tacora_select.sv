// ============================================================================
// tacora_select.sv
// Credit and deskew correction, member choice
// ============================================================================

module tacora_select
  import tacora_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  now,

  // Stage control and rows
  input  logic        hold_back,
  input  logic        look_first,
  input  logic [6:0]  cfg_row,
  input  logic [6:0]  look_row,
  input  logic [6:0]  corr_row,
  input  logic [6:0]  pick_row,

  // Credit-table copy and its write port
  input  logic [63:0] ct_rdata,
  input  logic        ct_wen,
  input  logic [6:0]  ct_waddr,
  input  logic [63:0] lw_word,

  // Pending-change store
  output logic [6:0]  time_row,
  input  logic [15:0] time_data,
  output logic [6:0]  deb_row,
  input  logic [15:0] deb_data,

  // Departures and debits of both lanes
  input  logic [1:0]  stampq_valid,
  input  logic [13:0] stampq_row,
  input  logic [15:0] stampq_time,
  input  logic [1:0]  peer_stamp_valid,
  input  logic [13:0] peer_stamp_row,
  input  logic [15:0] peer_stamp_time,
  input  logic [1:0]  peer_debit_valid,
  input  logic [13:0] peer_debit_row,
  input  logic [3:0]  peer_debit_member,

  // Frame in PICK
  input  logic [2:0]  pick_count,
  input  logic        pick_frame_mode,
  input  logic [1:0]  pick_static,
  input  logic        pick_hit,
  input  logic [1:0]  pick_hit_member,
  input  logic        pick_free,
  output logic [1:0]  member,
  output logic        flag_hit,
  output logic        flag_bound,
  output logic        flag_static,
  output logic        flag_frame,
  output logic [7:0]  limit,
  output logic        limit_live,
  output logic        near_full
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Debits of both lanes on one row, per member
  function automatic logic [3:0][1:0] debit_count(input logic [6:0]  row,
                                                   input logic [1:0]  valid,
                                                   input logic [13:0] rows,
                                                   input logic [3:0]  members);
    for (int m = 0; m < MEMBERS; m++) begin
      logic hit0;
      logic hit1;
      hit0 = valid[0] && (rows[6:0] == row) && (members[1:0] == 2'(m));
      hit1 = valid[1] && (rows[13:7] == row) && (members[3:2] == 2'(m));
      debit_count[m] = {hit0 && hit1, hit0 ^ hit1};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Credit-table word with the writes since the macro read
  // --------------------------------------------------------------------------
  logic        lw_hit_look;
  logic        lw_hit_corr;
  logic        lw_hit_pick;
  logic [6:0]  look_next;
  logic [6:0]  corr_next;
  logic [6:0]  pick_next;
  logic [63:0] look_base_q;
  logic [63:0] corr_base_q;
  logic [31:0] pick_base_q;
  logic [63:0] base_look;
  logic [63:0] base_corr;
  logic [31:0] base_pick;

  assign look_next = hold_back ? look_row : cfg_row;
  assign corr_next = hold_back ? corr_row : look_row;
  assign pick_next = hold_back ? pick_row : corr_row;

  always_ff @(posedge clk) begin
    lw_hit_look <= ct_wen && (ct_waddr == look_next);
    lw_hit_corr <= ct_wen && (ct_waddr == corr_next);
    lw_hit_pick <= ct_wen && (ct_waddr == pick_next);
  end

  always_comb begin
    if (lw_hit_look) begin
      base_look = lw_word;
    end else if (look_first) begin
      base_look = ct_rdata;
    end else begin
      base_look = look_base_q;
    end
  end

  assign base_corr = lw_hit_corr ? lw_word : corr_base_q;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      base_pick[8*m +: 8] = lw_hit_pick ? lw_word[16*m +: 8] : pick_base_q[8*m +: 8];
    end
  end

  always_ff @(posedge clk) begin
    look_base_q <= base_look;
    corr_base_q <= hold_back ? base_corr : base_look;
    for (int m = 0; m < MEMBERS; m++) begin
      pick_base_q[8*m +: 8] <= hold_back ? base_pick[8*m +: 8] : base_corr[16*m +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Deskew limit
  // --------------------------------------------------------------------------
  // LOOK reads the row's pending departures; stamps still on their way to
  // the store are taken from the stamp registers and the lanes directly.
  // From then on every stage adds the stamps of its own cycle.
  logic [15:0] corr_sample_q;
  logic [8:0]  corr_ext_q;
  logic [8:0]  pick_max_q;
  logic [8:0]  pick_ext_q;
  logic [8:0]  look_ext;
  logic [8:0]  corr_ext;
  logic [8:0]  corr_max;
  logic [8:0]  pick_ext;
  logic [8:0]  pick_max;
  logic [8:0]  pick_limit;

  assign time_row = look_row;

  always_comb begin
    logic [5:0][8:0] candidates;
    candidates = '0;
    candidates[0] = {stampq_valid[0] && (stampq_row[6:0] == look_row), stampq_time[7:0]};
    candidates[1] = {stampq_valid[1] && (stampq_row[13:7] == look_row), stampq_time[15:8]};
    candidates[2] = {peer_stamp_valid[0] && (peer_stamp_row[6:0] == look_row), peer_stamp_time[7:0]};
    candidates[3] = {peer_stamp_valid[1] && (peer_stamp_row[13:7] == look_row), peer_stamp_time[15:8]};
    look_ext = latest_limit(candidates, now);
  end

  assign corr_ext = stamp_limit(corr_ext_q, corr_row, peer_stamp_valid, peer_stamp_row, peer_stamp_time, now);

  // Latest live time of the row: committed member times not superseded by
  // a pending departure, and the pending departure time. It is formed for
  // the held word and for the row written at the edge, and the registered
  // match selects.
  always_comb begin
    logic [3:0] live;
    logic [3:0] departed;
    logic [7:0] pending_time;
    logic [5:0][8:0] held;
    logic [5:0][8:0] written;
    logic [8:0] held_max;
    logic [8:0] written_max;
    live = corr_sample_q[15:12];
    departed = corr_sample_q[11:8];
    pending_time = corr_sample_q[7:0];
    held = '0;
    written = '0;
    held[4] = {|(live & departed), pending_time};
    written[4] = {|(live & departed), pending_time};
    for (int m = 0; m < MEMBERS; m++) begin
      held[m] = {live[m] && !departed[m], corr_base_q[16*m + 8 +: 8]};
      written[m] = {live[m] && !departed[m], lw_word[16*m + 8 +: 8]};
    end
    held_max = latest_limit(held, now);
    written_max = latest_limit(written, now);
    corr_max = lw_hit_corr ? written_max : held_max;
  end

  assign pick_ext = stamp_limit(pick_ext_q, pick_row, peer_stamp_valid, peer_stamp_row, peer_stamp_time, now);
  assign pick_max = later_limit(pick_max_q, 9'd0, now);

  always_comb begin
    logic [5:0][8:0] candidates;
    candidates = '0;
    candidates[0] = pick_max_q;
    candidates[1] = pick_ext_q;
    candidates[2] = {peer_stamp_valid[0] && (peer_stamp_row[6:0] == pick_row), peer_stamp_time[7:0]};
    candidates[3] = {peer_stamp_valid[1] && (peer_stamp_row[13:7] == pick_row), peer_stamp_time[15:8]};
    pick_limit = latest_limit(candidates, now);
  end
  assign limit = pick_limit[7:0];
  assign limit_live = pick_limit[8];

  always_ff @(posedge clk) begin
    if (hold_back) begin
      corr_ext_q <= corr_ext;
      pick_ext_q <= pick_ext;
      pick_max_q <= pick_max;
    end else begin
      corr_sample_q <= time_data;
      corr_ext_q <= look_ext;
      pick_ext_q <= corr_ext;
      pick_max_q <= corr_max;
    end
  end

  // --------------------------------------------------------------------------
  // Credit view at PICK
  // --------------------------------------------------------------------------
  // A frame entering PICK takes its count from the store, read for the CORR
  // row. A debit enters the store two edges after the lanes send it, because
  // the credit unit registers it first, so the sample adds the debits sent
  // in this cycle and in the one before (a copy of the credit unit's
  // register). PICK then adds the debits sent in its own cycle.
  //
  // A held frame does not read the store again, which keeps the hold off
  // the store read. Its count grows by the debits sent in the held cycle.
  // When the row is written at this edge, the row was cleared one edge
  // earlier, and the store then holds only the debits of the cycle before
  // that clear, so the count restarts from the last three cycles of debits.
  logic [1:0]      sent_valid_q;
  logic [13:0]     sent_row_q;
  logic [3:0]      sent_member_q;
  logic [1:0]      early_valid_q;
  logic [13:0]     early_row_q;
  logic [3:0]      early_member_q;
  logic [3:0][4:0] pick_deb_q;
  logic [3:0][4:0] pick_deb_next;
  logic [3:0][4:0] first_count;
  logic [3:0][4:0] held_count;
  logic            near_full_q;
  logic            pick_cleared;
  logic [3:0][1:0] feed_corr_now;
  logic [3:0][1:0] feed_corr_sent;
  logic [3:0][1:0] feed_pick_now;
  logic [3:0][1:0] feed_pick_sent;
  logic [3:0][1:0] feed_pick_early;
  logic [3:0][1:0] pick_debits;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid_q <= 2'b00;
      early_valid_q <= 2'b00;
    end else begin
      sent_valid_q <= peer_debit_valid;
      early_valid_q <= sent_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sent_row_q <= peer_debit_row;
    sent_member_q <= peer_debit_member;
    early_row_q <= sent_row_q;
    early_member_q <= sent_member_q;
  end

  assign deb_row = corr_row;
  assign pick_cleared = ct_wen && (ct_waddr == pick_row);
  assign feed_corr_now = debit_count(corr_row, peer_debit_valid, peer_debit_row, peer_debit_member);
  assign feed_corr_sent = debit_count(corr_row, sent_valid_q, sent_row_q, sent_member_q);
  assign feed_pick_now = debit_count(pick_row, peer_debit_valid, peer_debit_row, peer_debit_member);
  assign feed_pick_sent = debit_count(pick_row, sent_valid_q, sent_row_q, sent_member_q);
  assign feed_pick_early = debit_count(pick_row, early_valid_q, early_row_q, early_member_q);
  assign pick_debits = feed_pick_now;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      first_count[m] = {1'b0, deb_data[4*m +: 4]} + {3'd0, feed_corr_now[m]} + {3'd0, feed_corr_sent[m]};
      if (pick_cleared) begin
        held_count[m] = {3'd0, feed_pick_now[m]} + {3'd0, feed_pick_sent[m]} + {3'd0, feed_pick_early[m]};
      end else begin
        held_count[m] = pick_deb_q[m] + {3'd0, feed_pick_now[m]};
      end
    end
  end

  assign pick_deb_next = hold_back ? held_count : first_count;

  always_ff @(posedge clk) begin
    pick_deb_q <= pick_deb_next;
  end

  // A count of 12 can take two more debits from each lane before the
  // store entry would pass 15, since the sample already holds every debit
  // sent before the PICK cycle. The test is registered with the count. For
  // a new sample the store count is compared with 12 less the debits to be
  // added, which are known early, so the test adds little after the read.
  logic [3:0] first_full;
  logic [3:0] held_full;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      logic [3:0] stored;
      stored = deb_data[4*m +: 4];
      case ({1'b0, feed_corr_now[m]} + {1'b0, feed_corr_sent[m]})
        3'd0:    first_full[m] = stored[3] && stored[2];
        3'd1:    first_full[m] = stored[3] && (stored[2] || (stored[1] && stored[0]));
        3'd2:    first_full[m] = stored[3] && (stored[2] || stored[1]);
        3'd3:    first_full[m] = stored[3] && (stored[2] || stored[1] || stored[0]);
        default: first_full[m] = stored[3];
      endcase
      held_full[m] = (held_count[m] >= 5'd12);
    end
  end

  always_ff @(posedge clk) begin
    near_full_q <= hold_back ? |held_full : |first_full;
  end

  assign near_full = near_full_q;

  // The view of member m is V - p, saturated at -128. V, the base less the
  // sampled count, comes from flops, and p, the debits sent in this cycle,
  // is 0 to 2. The members are compared on the differences of V against
  // each possible difference of p, so the late debit match only selects
  // results. A view at -128 never has more credit than another. Both bases
  // are compared, the held one and the row written at the edge, and the
  // registered match selects, which keeps the merge off the compare.
  //
  // Result bit 4i + j: member i has more credit than member j
  function automatic logic [15:0] compare_views(input logic [31:0] bases,
                                                input logic [19:0] counts,
                                                input logic [7:0]  debits);
    logic [3:0]  above;
    logic [15:0] over;
    for (int m = 0; m < MEMBERS; m++) begin
      logic [7:0] base;
      logic [4:0] count;
      logic [9:0] value;
      base = bases[8*m +: 8];
      count = counts[5*m +: 5];
      value = {{2{base[7]}}, base} - {5'd0, count};
      case (debits[2*m +: 2])
        2'd0:    above[m] = ($signed(value) > -10'sd128);
        2'd1:    above[m] = ($signed(value) > -10'sd127);
        default: above[m] = ($signed(value) > -10'sd126);
      endcase
    end
    over = '0;
    for (int i = 0; i < MEMBERS; i++) begin
      for (int j = i + 1; j < MEMBERS; j++) begin
        logic [7:0]  base_first;
        logic [7:0]  base_second;
        logic [4:0]  count_first;
        logic [4:0]  count_second;
        logic [10:0] difference;
        logic [3:0]  pair_debits;
        logic        first_more;
        logic        second_more;
        base_first = bases[8*i +: 8];
        base_second = bases[8*j +: 8];
        count_first = counts[5*i +: 5];
        count_second = counts[5*j +: 5];
        difference = {{3{base_first[7]}}, base_first} - {6'd0, count_first}
                   - {{3{base_second[7]}}, base_second} + {6'd0, count_second};
        pair_debits = {debits[2*i +: 2], debits[2*j +: 2]};
        case (pair_debits)
          4'b0010: begin
            first_more = ($signed(difference) > -11'sd2);
            second_more = ($signed(difference) < -11'sd2);
          end
          4'b0001, 4'b0110: begin
            first_more = ($signed(difference) > -11'sd1);
            second_more = ($signed(difference) < -11'sd1);
          end
          4'b0100, 4'b1001: begin
            first_more = ($signed(difference) > 11'sd1);
            second_more = ($signed(difference) < 11'sd1);
          end
          4'b1000: begin
            first_more = ($signed(difference) > 11'sd2);
            second_more = ($signed(difference) < 11'sd2);
          end
          default: begin
            first_more = ($signed(difference) > 11'sd0);
            second_more = ($signed(difference) < 11'sd0);
          end
        endcase
        over[4*i + j] = first_more && above[i];
        over[4*j + i] = second_more && above[j];
      end
    end
    compare_views = over;
  endfunction

  logic [31:0] written_base;
  logic [15:0] held_views;
  logic [15:0] written_views;
  logic [15:0] over;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      written_base[8*m +: 8] = lw_word[16*m +: 8];
    end
  end

  assign held_views = compare_views(pick_base_q, pick_deb_q, pick_debits);
  assign written_views = compare_views(written_base, pick_deb_q, pick_debits);
  assign over = lw_hit_pick ? written_views : held_views;

  // --------------------------------------------------------------------------
  // Member choice
  // --------------------------------------------------------------------------
  // Most credit: every pair is compared at once; the lowest index wins a tie
  logic [3:0] eligible;
  logic [2:0] best;
  logic [1:0] most_member;
  logic [1:0] static_member;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      eligible[m] = (3'(m) < pick_count);
    end
    for (int i = 0; i < MEMBERS - 1; i++) begin
      best[i] = eligible[i];
      for (int j = 0; j < MEMBERS; j++) begin
        if (j < i) begin
          if (eligible[j] && !over[4*i + j]) begin
            best[i] = 1'b0;
          end
        end else if (j > i) begin
          if (eligible[j] && over[4*j + i]) begin
            best[i] = 1'b0;
          end
        end
      end
    end
    if (best[0]) begin
      most_member = 2'd0;
    end else if (best[1]) begin
      most_member = 2'd1;
    end else if (best[2]) begin
      most_member = 2'd2;
    end else begin
      most_member = 2'd3;
    end
  end

  always_comb begin
    case (pick_count)
      3'd2:    static_member = {1'b0, pick_static[0]};
      3'd3:    static_member = (pick_static == 2'd3) ? 2'd0 : pick_static;
      3'd4:    static_member = pick_static;
      default: static_member = 2'd0;
    endcase
  end

  always_comb begin
    flag_hit = 1'b0;
    flag_bound = 1'b0;
    flag_static = 1'b0;
    flag_frame = 1'b0;
    if (pick_frame_mode) begin
      member = most_member;
      flag_frame = 1'b1;
    end else if (pick_hit) begin
      member = pick_hit_member;
      flag_hit = 1'b1;
    end else if (pick_free) begin
      member = most_member;
      flag_bound = 1'b1;
    end else begin
      member = static_member;
      flag_static = 1'b1;
    end
  end

endmodule
