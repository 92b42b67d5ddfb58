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

  // Released words not yet seen to depart: output register, decision FIFO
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
  logic [3:0]             dep_taken;
  logic [3:0]             dep_seen;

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

  assign release_open = (~rel_valid | rel_ready) & ~track_valid[TRACK_DEPTH-1];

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
  logic [RQ_DEPTH-1:0]   free_slot;
  logic [RQ_DEPTH-1:0]   row_tail;
  logic                  row_queued;
  logic                  tail_leaving;
  logic [INDEX_BITS-1:0] tail_index;
  logic [4:0]            tail_offset;
  logic                  slower_now;
  logic                  slower_next;
  logic [7:0]            limit_ahead;
  logic                  limit_near;
  logic                  recent_any;
  logic [4:0]            recent_ahead;
  logic                  pop_same_row;
  logic                  time_clear;
  logic [5:0]            hold_start;
  logic                  bypass;

  assign enq_ready = ~&entry_valid;
  assign enq_fire  = enq_valid & enq_ready;

  always_comb begin
    free_slot = '0;
    for (int i = RQ_DEPTH - 1; i >= 0; i--) begin
      if (~entry_valid[i]) begin
        free_slot = RQ_DEPTH'(1) << i;
      end
    end
  end

  // Youngest queued entry of the row, which the new entry will follow
  always_comb begin
    tail_index  = '0;
    tail_offset = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      row_tail[i] = entry_valid[i] & entry_routed[i] & entry_youngest[i] & (entry_row[i] == enq_row);
      if (row_tail[i]) begin
        tail_index  = tail_index | INDEX_BITS'(i);
        tail_offset = tail_offset | entry_offset[i];
      end
    end
    row_queued   = |row_tail;
    tail_leaving = |(row_tail & grant);
  end

  // Slower words of the row in flight, now and from the next cycle
  always_comb begin
    logic [TRACK_DEPTH-1:0] slower;
    for (int s = 0; s < TRACK_DEPTH; s++) begin
      slower[s] = track_valid[s] & track_routed[s] & (track_row[s] == enq_row) & (track_offset[s] > enq_offset);
    end
    slower_now  = |slower;
    slower_next = |slower[TRACK_DEPTH-1:1] | (slower[0] & ~pop) | (tail_leaving & (tail_offset > enq_offset));
  end

  // Stamps of this lane from the last STAMP_SPAN cycles are merged here,
  // because the row limit taken at PICK may not hold them yet. A stamp that
  // the limit already holds changes nothing. The departure of this cycle
  // raises the new entry like every queued one.
  always_comb begin
    limit_ahead  = enq_limit - now;
    limit_near   = enq_limit_live & (limit_ahead[7:6] == 2'b00);
    recent_any   = 1'b0;
    recent_ahead = '0;
    for (int h = 0; h < STAMP_SPAN; h++) begin
      if (recent_valid[h] & (recent_row[h] == enq_row)) begin
        recent_any   = 1'b1;
        recent_ahead = recent_ahead | recent_left[h];
      end
    end
    pop_same_row = pop_routed & (track_row[0] == enq_row);
  end

  // A time that lies ahead cycles after now holds the word in this cycle
  // while ahead >= offset
  always_comb begin
    time_clear  = ~(limit_near & (limit_ahead[5:0] >= {1'b0, enq_offset}))
                & ~(recent_any & (recent_ahead >= enq_offset));
  end

  // Latest of the three times, ranked and reduced in parallel
  always_comb begin
    logic [5:0] limit_time;
    logic [5:0] recent_time;
    logic [5:0] pop_time;
    limit_time  = limit_near ? limit_ahead[5:0] : 6'd0;
    recent_time = recent_any ? {1'b0, recent_ahead} : 6'd0;
    pop_time    = pop_same_row ? {1'b0, track_offset[0]} : 6'd0;
    if ((limit_time >= recent_time) & (limit_time >= pop_time)) begin
      hold_start = wait_after(limit_time, enq_offset);
    end else if (recent_time >= pop_time) begin
      hold_start = wait_after(recent_time, enq_offset);
    end else begin
      hold_start = wait_after(pop_time, enq_offset);
    end
  end

  // A hit with nothing of its row queued and eligible at once, or a
  // no_route word, goes straight to the output register when no queued
  // entry leaves in this cycle.
  assign bypass = enq_fire & release_open & ~grant_any
                & (~enq_routed | (enq_hit & ~row_queued & ~slower_now & time_clear));

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [RQ_DEPTH-1:0] pred_gone;
  logic [RQ_DEPTH-1:0] blocked_next;
  logic [RQ_DEPTH-1:0] ready_next;
  logic [5:0]          hold_next [RQ_DEPTH];

  // Eligibility is worked out anew in every cycle and not latched. Once
  // reached it cannot lapse, because no older entry of the row can arrive
  // and every word of the row still in flight is then no slower, so that
  // its stamp never lies after this entry's arrival.
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      pred_gone[i]    = entry_older[i] & grant_any & (grant_index == entry_pred[i]);
      blocked_next[i] = pred_gone[i] ? entry_slower[i] : (entry_blocked[i] & ~(raise[i] & pop_last));
      hold_next[i]    = later(entry_hold[i] - {5'd0, entry_hold[i] != 6'd0},
                              raise[i] ? wait_after({1'b0, track_offset[0]}, entry_offset[i]) : 6'd0);
      ready_next[i]   = entry_valid[i] & ~grant[i] & ~(entry_older[i] & ~pred_gone[i]) & ~blocked_next[i]
                      & (entry_hold[i] <= 6'd1) & ~(raise[i] & (track_offset[0] > entry_offset[i]));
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (enq_fire & free_slot[i]) begin
        entry_routed[i]   <= enq_routed;
        entry_word[i]     <= enq_word;
        entry_row[i]      <= enq_row;
        entry_member[i]   <= enq_member;
        entry_offset[i]   <= enq_offset;
        entry_hold[i]     <= enq_routed ? hold_start : 6'd0;
        entry_older[i]    <= enq_routed & row_queued & ~tail_leaving;
        entry_youngest[i] <= enq_routed;
        entry_pred[i]     <= tail_index;
        entry_slower[i]   <= tail_offset > enq_offset;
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
  // Output register and in-flight records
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

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= push | (rel_valid & ~rel_ready);
    end
    if (~rel_valid | rel_ready) begin
      rel_word <= push_word;
    end
  end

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
