// ============================================================================
// tacora_release_queue.sv : lane release queue with deskew hold
// ============================================================================

module tacora_release_queue #(
  parameter int RQ_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  now,

  // Enqueue from PICK
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_word,
  input  logic        enq_routed,
  input  logic        enq_hit,
  input  logic [6:0]  enq_row,
  input  logic [1:0]  enq_member,
  input  logic [4:0]  enq_offset,
  input  logic [7:0]  enq_limit,
  input  logic        enq_limit_live,

  // Release to the decision FIFO
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [63:0] rel_word,

  // Departures and stamps
  input  logic [3:0]  dep_count,
  output logic        stamp_valid,
  output logic [6:0]  stamp_row,
  output logic [1:0]  stamp_member,
  output logic [7:0]  stamp_time,

  output logic        busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int INDEX_BITS  = (RQ_DEPTH > 1) ? $clog2(RQ_DEPTH) : 1;
  localparam int PAIRS       = RQ_DEPTH * (RQ_DEPTH - 1) / 2;

  // Released words not yet seen to depart: release buffer, decision FIFO
  // (8), output stage (2) and the departure count's synchronizer lag.
  localparam int TRACK_DEPTH = 12;

  // Own stamps that the row limit at PICK may not hold yet, in cycles
  localparam int STAMP_SPAN  = 4;

  // Pair index of entries low < high in the age matrix
  function automatic int pair(input int low, input int high);
    return low * (2 * RQ_DEPTH - low - 1) / 2 + high - low - 1;
  endfunction

  // Wait from the next cycle for a time ahead cycles after now
  function automatic logic [5:0] wait_after(input logic [5:0] ahead, input logic [4:0] offset);
    logic [6:0] difference;
    difference = {1'b0, ahead} - {2'b00, offset};
    return difference[6] ? 6'd0 : difference[5:0];
  endfunction

  function automatic logic [4:0] fall_short(input logic [4:0] time_left, input logic [4:0] offset);
    return (time_left > offset) ? time_left - offset : 5'd0;
  endfunction

  function automatic logic [5:0] later(input logic [5:0] first, input logic [5:0] second);
    return (first > second) ? first : second;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // A limit is kept as the number of cycles the entry must still wait
  // (hold), not as a time, so that it drops out by itself once past and a
  // long stall cannot wrap it. It is the limit minus now minus the offset,
  // plus one, and never below zero.
  logic [RQ_DEPTH-1:0]   entry_valid;
  logic [RQ_DEPTH-1:0]   entry_routed;
  logic [RQ_DEPTH-1:0]   entry_older;
  logic [RQ_DEPTH-1:0]   entry_youngest;
  logic [RQ_DEPTH-1:0]   entry_slower;
  logic [RQ_DEPTH-1:0]   entry_blocked;
  logic [RQ_DEPTH-1:0]   entry_ready;
  logic [63:0]           entry_word   [RQ_DEPTH];
  logic [6:0]            entry_row    [RQ_DEPTH];
  logic [1:0]            entry_member [RQ_DEPTH];
  logic [4:0]            entry_offset [RQ_DEPTH];
  logic [5:0]            entry_hold   [RQ_DEPTH];
  logic [INDEX_BITS-1:0] entry_pred   [RQ_DEPTH];
  logic [PAIRS-1:0]      age_first;

  logic [TRACK_DEPTH-1:0] track_valid;
  logic [TRACK_DEPTH-1:0] track_routed;
  logic [6:0]             track_row    [TRACK_DEPTH];
  logic [1:0]             track_member [TRACK_DEPTH];
  logic [4:0]             track_offset [TRACK_DEPTH];
  logic [RQ_DEPTH-1:0]    head_slower;
  logic [4:0]             head_wait    [RQ_DEPTH];
  logic [3:0]             dep_taken;
  logic [3:0]             dep_seen;

  // The limit of an entry enqueued at the last edge, merged into its hold
  // in its first cycle in the queue
  logic [RQ_DEPTH-1:0]   fresh_slot;
  logic [5:0]            fresh_limit_wait;
  logic [4:0]            fresh_recent_wait;
  logic [4:0]            fresh_pop_wait;

  logic [STAMP_SPAN-1:0]  recent_valid;
  logic [6:0]             recent_row  [STAMP_SPAN];
  logic [4:0]             recent_left [STAMP_SPAN];

  // --------------------------------------------------------------------------
  // Departure
  // --------------------------------------------------------------------------

  logic                pop;
  logic                pop_routed;
  logic                pop_last;
  logic [RQ_DEPTH-1:0] raise;

  // The oldest record leaves. The row's words in flight have offsets that
  // never fall in release order, so once the row's last word has left, no
  // queued entry of the row waits on a slower word any more.
  always_comb begin
    pop        = (dep_taken != dep_seen) & track_valid[0];
    pop_routed = pop & track_routed[0];
    pop_last   = 1'b1;
    for (int s = 1; s < TRACK_DEPTH; s++) begin
      if (track_valid[s] & track_routed[s] & (track_row[s] == track_row[0])) begin
        pop_last = 1'b0;
      end
    end
    for (int i = 0; i < RQ_DEPTH; i++) begin
      raise[i] = pop_routed & entry_routed[i] & (entry_row[i] == track_row[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Oldest eligible entry
  // --------------------------------------------------------------------------

  logic                  release_open;
  logic [RQ_DEPTH-1:0]   grant;
  logic                  grant_any;
  logic [INDEX_BITS-1:0] grant_index;

  logic [1:0] out_count;

  assign release_open = ~out_count[1] & ~track_valid[TRACK_DEPTH-1];

  // entry_ready is the registered eligibility of each entry, so that the
  // select starts from flip-flops. A new entry is first considered in the
  // second cycle after its enqueue, which keeps the enqueue checks out of
  // the select path.
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      logic passed;
      passed = 1'b0;
      for (int j = 0; j < RQ_DEPTH; j++) begin
        if (j < i) begin
          passed = passed | (entry_ready[j] & age_first[pair(j, i)]);
        end else if (j > i) begin
          passed = passed | (entry_ready[j] & ~age_first[pair(i, j)]);
        end
      end
      grant[i] = entry_ready[i] & ~passed & release_open;
    end
    grant_any   = (|entry_ready) & release_open;
    grant_index = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_BITS'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Enqueue checks
  // --------------------------------------------------------------------------

  logic                  enq_fire;
  logic                  enq_ready_q;
  logic [RQ_DEPTH-1:0]   free_slot;
  logic [RQ_DEPTH-1:0]   row_tail;
  logic [RQ_DEPTH-1:0]   tail_slower;
  logic                  row_queued;
  logic                  tail_leaving;
  logic                  tail_leaving_slower;
  logic [INDEX_BITS-1:0] tail_index;
  logic                  slower_now;
  logic                  slower_next;
  logic                  limit_near;
  logic [7:0]            arrival;
  logic [7:0]            limit_lead;
  logic                  limit_hold;
  logic                  recent_hold;
  logic [4:0]            recent_wait;
  logic [4:0]            pop_wait;
  logic                  time_clear;
  logic                  bypass;

  assign enq_ready = enq_ready_q;
  assign enq_fire  = enq_valid & enq_ready_q;

  always_comb begin
    free_slot = '0;
    for (int i = RQ_DEPTH - 1; i >= 0; i--) begin
      if (~entry_valid[i]) begin
        free_slot = RQ_DEPTH'(1) << i;
      end
    end
  end

  // Youngest queued entry of the row, which the new entry will follow. The
  // offsets are compared beside the rows, so the row match is the last step.
  always_comb begin
    tail_index = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      row_tail[i]    = entry_valid[i] & entry_routed[i] & entry_youngest[i] & (entry_row[i] == enq_row);
      tail_slower[i] = row_tail[i] & (entry_offset[i] > enq_offset);
      if (row_tail[i]) begin
        tail_index = tail_index | INDEX_BITS'(i);
      end
    end
    row_queued          = |row_tail;
    tail_leaving        = |(row_tail & grant);
    tail_leaving_slower = |(tail_slower & grant);
  end

  // Slower words of the row in flight, now and from the next cycle
  always_comb begin
    logic [TRACK_DEPTH-1:0] slower;
    for (int s = 0; s < TRACK_DEPTH; s++) begin
      slower[s] = track_valid[s] & track_routed[s] & (track_row[s] == enq_row) & (track_offset[s] > enq_offset);
    end
    slower_now  = |slower;
    slower_next = |slower[TRACK_DEPTH-1:1] | (slower[0] & ~pop) | tail_leaving_slower;
  end

  // Stamps of this lane from the last STAMP_SPAN cycles are merged here,
  // because the row limit taken at PICK may not hold them yet. A stamp that
  // the limit already holds changes nothing. The departure of this cycle
  // raises the new entry like every queued one.
  // Each wait is worked out beside its row compare. A row has at most one
  // recent slot.
  always_comb begin
    recent_hold = 1'b0;
    recent_wait = '0;
    for (int h = 0; h < STAMP_SPAN; h++) begin
      if (recent_valid[h] & (recent_row[h] == enq_row)) begin
        recent_hold = recent_hold | (recent_left[h] >= enq_offset);
        recent_wait = recent_wait | fall_short(recent_left[h], enq_offset);
      end
    end
    pop_wait = '0;
    if (pop_routed & (track_row[0] == enq_row)) begin
      pop_wait = fall_short(track_offset[0], enq_offset);
    end
  end

  // The limit arrives late, so it meets only two subtracts that run side by
  // side. For a limit 0 to 63 cycles ahead of now and an offset below 32,
  // the limit minus the arrival lies 0 to 63 ahead exactly when the limit
  // holds the word, and it is then the wait.
  always_comb begin
    arrival     = now + {3'd0, enq_offset};
    limit_near  = (enq_limit - now) < 8'd64;
    limit_lead  = enq_limit - arrival;
    limit_hold  = enq_limit_live & limit_near & (limit_lead[7:6] == 2'b00);
    time_clear  = ~limit_hold & ~recent_hold;
  end

  // A hit with nothing of its row queued and eligible at once, or a
  // no_route word, goes straight to the release buffer when no queued
  // entry leaves in this cycle.
  assign bypass = enq_fire & release_open & ~grant_any
                & (~enq_routed | (enq_hit & ~row_queued & ~slower_now & time_clear));

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [RQ_DEPTH-1:0] pred_gone;
  logic [RQ_DEPTH-1:0] blocked_next;
  logic [RQ_DEPTH-1:0] ready_next;
  logic [RQ_DEPTH-1:0] valid_next;
  logic [5:0]          fresh_wait;
  logic [5:0]          hold_now  [RQ_DEPTH];
  logic [5:0]          hold_less [RQ_DEPTH];
  logic [5:0]          hold_next [RQ_DEPTH];

  assign fresh_wait = later(fresh_limit_wait, later({1'b0, fresh_recent_wait}, {1'b0, fresh_pop_wait}));

  // Eligibility is worked out anew in every cycle and not latched. Once
  // reached it cannot lapse, because no older entry of the row can arrive
  // and every word of the row still in flight is then no slower, so that
  // its stamp never lies after this entry's arrival.
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      hold_now[i]     = fresh_slot[i] ? fresh_wait : entry_hold[i];
      pred_gone[i]    = entry_older[i] & grant_any & (grant_index == entry_pred[i]);
      blocked_next[i] = pred_gone[i] ? entry_slower[i] : (entry_blocked[i] & ~(raise[i] & pop_last));
      hold_less[i]    = hold_now[i] - {5'd0, hold_now[i] != 6'd0};
      hold_next[i]    = (raise[i] & ({1'b0, head_wait[i]} > hold_less[i])) ? {1'b0, head_wait[i]} : hold_less[i];
      ready_next[i]   = entry_valid[i] & ~grant[i] & ~(entry_older[i] & ~pred_gone[i]) & ~blocked_next[i]
                      & (hold_now[i] <= 6'd1) & ~(raise[i] & head_slower[i]);
    end
  end

  // enq_ready is a flop. It counts a word enqueued in this cycle as stored
  // even when it bypasses, so a free entry is certain whenever it is 1.
  always_comb begin
    valid_next = (entry_valid & ~grant) | (free_slot & {RQ_DEPTH{enq_fire}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready_q <= 1'b1;
    end else begin
      enq_ready_q <= ~&valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
      end else if (enq_fire & free_slot[i]) begin
        entry_valid[i] <= ~bypass;
        entry_ready[i] <= 1'b0;
      end else begin
        entry_valid[i] <= entry_valid[i] & ~grant[i];
        entry_ready[i] <= ready_next[i];
      end
    end
  end

  // The fresh slot is cleared when nothing is enqueued, so that it never
  // points at an entry after its first cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_slot <= '0;
    end else begin
      fresh_slot <= free_slot & {RQ_DEPTH{enq_fire & enq_routed}};
    end
    fresh_limit_wait <= limit_hold ? limit_lead[5:0] : 6'd0;
    fresh_recent_wait <= recent_wait;
    fresh_pop_wait    <= pop_wait;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (enq_fire & free_slot[i]) begin
        entry_routed[i]   <= enq_routed;
        entry_word[i]     <= enq_word;
        entry_row[i]      <= enq_row;
        entry_member[i]   <= enq_member;
        entry_offset[i]   <= enq_offset;
        entry_hold[i]     <= 6'd0;
        entry_older[i]    <= enq_routed & row_queued & ~tail_leaving;
        entry_youngest[i] <= enq_routed;
        entry_pred[i]     <= tail_index;
        entry_slower[i]   <= |tail_slower;
        entry_blocked[i]  <= enq_routed & slower_next;
      end else begin
        entry_hold[i]    <= hold_next[i];
        entry_blocked[i] <= blocked_next[i];
        if (pred_gone[i]) begin
          entry_older[i] <= 1'b0;
        end
        if (enq_fire & enq_routed & row_tail[i]) begin
          entry_youngest[i] <= 1'b0;
        end
      end
    end
  end

  // Age matrix, one bit per pair
  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      for (int j = i + 1; j < RQ_DEPTH; j++) begin
        if (enq_fire & free_slot[j]) begin
          age_first[pair(i, j)] <= 1'b1;
        end else if (enq_fire & free_slot[i]) begin
          age_first[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release buffer and in-flight records
  // --------------------------------------------------------------------------

  logic        push;
  logic [63:0] push_word;
  logic        push_routed;
  logic [6:0]  push_row;
  logic [1:0]  push_member;
  logic [4:0]  push_offset;

  always_comb begin
    push        = grant_any | bypass;
    push_word   = grant_any ? '0 : enq_word;
    push_routed = grant_any ? 1'b0 : enq_routed;
    push_row    = grant_any ? '0 : enq_row;
    push_member = grant_any ? '0 : enq_member;
    push_offset = grant_any ? '0 : enq_offset;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (grant[i]) begin
        push_word   = push_word | entry_word[i];
        push_routed = push_routed | entry_routed[i];
        push_row    = push_row | entry_row[i];
        push_member = push_member | entry_member[i];
        push_offset = push_offset | entry_offset[i];
      end
    end
  end

  // Two-entry release buffer. Its fill is a register, so that the decision
  // FIFO's ready, which comes late from the read pointer synchronizer and
  // the reset, reaches only the buffer pointers and not the release select.
  logic [63:0] out_word [2];
  logic        out_write_index;
  logic        out_read_index;
  logic        out_take;

  assign out_take = rel_valid & rel_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count       <= 2'd0;
      out_write_index <= 1'b0;
      out_read_index  <= 1'b0;
    end else begin
      out_count       <= out_count + {1'b0, push} - {1'b0, out_take};
      out_write_index <= out_write_index ^ push;
      out_read_index  <= out_read_index ^ out_take;
    end
  end

  // The free slot takes the candidate word, and push alone counts it
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (~out_count[1] & (out_write_index == k[0]) & (grant_any | enq_valid)) begin
        out_word[k] <= push_word;
      end
    end
  end

  assign rel_valid = out_count != 2'd0;
  assign rel_word  = out_read_index ? out_word[1] : out_word[0];

  // Records shift toward slot 0 as departures are seen. The first empty
  // slot takes the candidate record in every cycle, and push alone marks
  // it valid, so that the bypass decision stays off the data path.
  logic [TRACK_DEPTH-1:0] track_valid_shifted;
  logic [TRACK_DEPTH-1:0] track_load;

  always_comb begin
    for (int s = 0; s < TRACK_DEPTH; s++) begin
      if (s == TRACK_DEPTH - 1) begin
        track_valid_shifted[s] = track_valid[s] & ~pop;
      end else begin
        track_valid_shifted[s] = pop ? track_valid[s + 1] : track_valid[s];
      end
    end
    for (int s = 0; s < TRACK_DEPTH; s++) begin
      track_load[s] = ~track_valid_shifted[s] & ((s == 0) | track_valid_shifted[(s == 0) ? 0 : s - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= '0;
    end else begin
      track_valid <= track_valid_shifted | (track_load & {TRACK_DEPTH{push}});
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < TRACK_DEPTH; s++) begin
      if (track_load[s]) begin
        track_routed[s] <= push_routed;
        track_row[s]    <= push_row;
        track_member[s] <= push_member;
        track_offset[s] <= push_offset;
      end else if (pop & (s < TRACK_DEPTH - 1)) begin
        track_routed[s] <= track_routed[(s < TRACK_DEPTH - 1) ? s + 1 : s];
        track_row[s]    <= track_row[(s < TRACK_DEPTH - 1) ? s + 1 : s];
        track_member[s] <= track_member[(s < TRACK_DEPTH - 1) ? s + 1 : s];
        track_offset[s] <= track_offset[(s < TRACK_DEPTH - 1) ? s + 1 : s];
      end
    end
  end

  // Oldest record against every entry, for the next cycle, so that a raise
  // starts from flops
  always_ff @(posedge clk) begin
    logic [4:0] head_offset;
    logic [4:0] offset;
    head_offset = track_load[0] ? push_offset : (pop ? track_offset[1] : track_offset[0]);
    for (int i = 0; i < RQ_DEPTH; i++) begin
      offset         = (enq_fire & free_slot[i]) ? enq_offset : entry_offset[i];
      head_slower[i] <= head_offset > offset;
      head_wait[i]   <= fall_short(head_offset, offset);
    end
  end

  // The departure count may jump by two. It is registered once, because it
  // arrives late from the synchronizer and a late departure only delays.
  // Departures are taken one a cycle, and the difference is the backlog.
  always_ff @(posedge clk) begin
    dep_taken <= dep_count;
    if (rst) begin
      dep_seen <= dep_count;
    end else begin
      dep_seen <= dep_seen + {3'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Stamps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= pop_routed;
    end
    if (pop_routed) begin
      stamp_row    <= track_row[0];
      stamp_member <= track_member[0];
      stamp_time   <= now + {3'd0, track_offset[0]};
    end
  end

  // Recent stamps, newest first, one slot per row. A new stamp of a row
  // takes over that row's older slot. recent_left is the stamp time minus
  // now, and a slot empties once that falls below zero.
  logic [STAMP_SPAN-1:0] recent_merge;
  logic [STAMP_SPAN-1:0] recent_keeps;
  logic [4:0]            merged_left;

  always_comb begin
    merged_left = '0;
    for (int h = 0; h < STAMP_SPAN; h++) begin
      recent_merge[h] = pop_routed & recent_valid[h] & (recent_row[h] == track_row[0]);
      recent_keeps[h] = recent_merge[h] & (recent_left[h] > track_offset[0]);
      if (recent_keeps[h]) begin
        merged_left = merged_left | (recent_left[h] - 5'd1);
      end
    end
    if (~|recent_keeps) begin
      merged_left = track_offset[0] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid <= '0;
    end else begin
      recent_valid[0] <= pop_routed & ((|recent_keeps) | (track_offset[0] != 5'd0));
      for (int h = 1; h < STAMP_SPAN; h++) begin
        recent_valid[h] <= recent_valid[h - 1] & (recent_left[h - 1] != 5'd0) & ~recent_merge[h - 1];
      end
    end
    recent_row[0]  <= track_row[0];
    recent_left[0] <= merged_left;
    for (int h = 1; h < STAMP_SPAN; h++) begin
      recent_row[h]  <= recent_row[h - 1];
      recent_left[h] <= recent_left[h - 1] - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign busy = (|entry_valid) | track_valid[0] | (dep_taken != dep_seen) | (dep_count != dep_taken) | rel_valid
              | stamp_valid | (|recent_valid);

endmodule
