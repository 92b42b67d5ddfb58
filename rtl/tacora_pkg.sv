// ============================================================================
// tacora_pkg.sv
// Shared sizes, word fields and time helpers
// ============================================================================

// Constants of the whole block; a unit uses only some of them
/* verilator lint_off UNUSEDPARAM */
package tacora_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES          = 2;
  localparam int TRUNKS         = 16;
  localparam int VCS            = 8;
  localparam int MEMBERS        = 4;
  localparam int DOMAINS        = 256;
  localparam int SETS           = 128;
  localparam int WAYS           = 4;
  localparam int ROWS           = TRUNKS * VCS;

  localparam int SET_BITS       = 7;
  localparam int TAG_BITS       = 12;
  localparam int ROW_BITS       = 7;
  localparam int TRUNK_BITS     = 4;
  localparam int VC_BITS        = 3;
  localparam int MEMBER_BITS    = 2;
  localparam int COUNT_BITS     = 3;
  localparam int OFFSET_BITS    = 5;
  localparam int PORT_BITS      = 6;
  localparam int TIME_BITS      = 8;
  localparam int EPOCH_BITS     = 8;
  localparam int CREDIT_BITS    = 8;
  localparam int FRAMES_BITS    = 5;
  localparam int MACRO_ADDR     = 7;
  localparam int MACRO_BITS     = 64;

  // --------------------------------------------------------------------------
  // Descriptor (96 bits)
  // --------------------------------------------------------------------------
  localparam int DESC_BITS      = 96;
  localparam int DESC_SID_LSB   = 0;
  localparam int DESC_DID_LSB   = 24;
  localparam int DESC_DOMAIN_LSB = 40;
  localparam int DESC_OXID_LSB  = 48;
  localparam int DESC_VC_LSB    = 64;
  localparam int DESC_CLASS_LSB = 67;
  localparam int DESC_LENGTH_LSB = 71;
  localparam int DESC_PORT_LSB  = 83;
  localparam int DESC_HANDLE_LSB = 87;

  // --------------------------------------------------------------------------
  // Decision (64 bits)
  // --------------------------------------------------------------------------
  localparam int DEC_BITS       = 64;
  localparam int DEC_HANDLE_LSB = 0;
  localparam int DEC_EGRESS_LSB = 9;
  localparam int DEC_TRUNK_LSB  = 15;
  localparam int DEC_MEMBER_LSB = 19;
  localparam int DEC_VC_LSB     = 21;
  localparam int DEC_CLASS_LSB  = 24;
  localparam int DEC_LENGTH_LSB = 28;
  localparam int DEC_OXID_LSB   = 40;
  localparam int DEC_HIT        = 56;
  localparam int DEC_BOUND      = 57;
  localparam int DEC_STATIC     = 58;
  localparam int DEC_FRAME      = 59;
  localparam int DEC_NOROUTE    = 60;

  // --------------------------------------------------------------------------
  // Credit-return word (64 bits)
  // --------------------------------------------------------------------------
  localparam int CRD_BITS       = 64;
  localparam int CRD_COUNT_LSB  = 0;
  localparam int CRD_TRUNK_LSB  = 32;
  localparam int CRD_VC_LSB     = 36;

  // --------------------------------------------------------------------------
  // Exchange entry (32 bits, two per macro word)
  // --------------------------------------------------------------------------
  localparam int XT_ENTRY_BITS  = 32;
  localparam int XT_VALID       = 0;
  localparam int XT_TAG_LSB     = 1;
  localparam int XT_TRUNK_LSB   = 13;
  localparam int XT_MEMBER_LSB  = 17;
  localparam int XT_AGE_LSB     = 19;
  localparam int XT_FRAMES_LSB  = 27;

  // --------------------------------------------------------------------------
  // Credit-table word: member m at bits 16m+15:16m
  // --------------------------------------------------------------------------
  localparam int CT_MEMBER_BITS = 16;
  localparam int CT_CREDIT_LSB  = 0;
  localparam int CT_TIME_LSB    = 8;

  // --------------------------------------------------------------------------
  // Configuration bus slices
  // --------------------------------------------------------------------------
  localparam int TRUNK_OFFSETS_BITS = MEMBERS * OFFSET_BITS;
  localparam int TRUNK_PORTS_BITS   = MEMBERS * PORT_BITS;

  // --------------------------------------------------------------------------
  // Table debug select
  // --------------------------------------------------------------------------
  localparam logic [2:0] DBG_XT0A   = 3'd0;
  localparam logic [2:0] DBG_XT0B   = 3'd1;
  localparam logic [2:0] DBG_XT1A   = 3'd2;
  localparam logic [2:0] DBG_XT1B   = 3'd3;
  localparam logic [2:0] DBG_CREDIT = 3'd4;

  // --------------------------------------------------------------------------
  // Deskew time window
  // --------------------------------------------------------------------------
  // A live time lies between now - 192 and now + 63. Times are ranked by
  // their distance above now - 192, so "later" never wraps inside the window.
  localparam logic [7:0] TIME_RANK_BASE = 8'd192;

  function automatic logic [7:0] time_rank(input logic [7:0] value, input logic [7:0] now);
    time_rank = value - now + TIME_RANK_BASE;
  endfunction

  // An arrival is after a limit unless the limit lies 0 to 63 cycles ahead of it
  function automatic logic time_after(input logic [7:0] arrival, input logic [7:0] limit);
    time_after = (limit - arrival) >= 8'd64;
  endfunction

  // A limit counts only while it lies at or ahead of now, that is when its
  // rank is TIME_RANK_BASE or more
  function automatic logic time_ahead(input logic [7:0] value, input logic [7:0] now);
    logic [7:0] distance;
    distance = value - now;
    time_ahead = (distance < 8'd64);
  endfunction

  // Two limits that both lie ahead of now are at most 63 apart, so the later
  // one is found from their difference alone, without now
  function automatic logic time_later(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] difference;
    difference = first - second;
    time_later = (difference[7:6] == 2'b00) && (difference[5:0] != 6'd0);
  endfunction

  // Later of two limits, each {live, time}; a limit behind now is dropped
  function automatic logic [8:0] later_limit(input logic [8:0] first,
                                             input logic [8:0] second,
                                             input logic [7:0] now);
    logic first_live;
    logic second_live;
    first_live = first[8] & time_ahead(first[7:0], now);
    second_live = second[8] & time_ahead(second[7:0], now);
    if (!second_live) begin
      later_limit = {first_live, first[7:0]};
    end else if (!first_live) begin
      later_limit = second;
    end else if (time_later(second[7:0], first[7:0])) begin
      later_limit = second;
    end else begin
      later_limit = first;
    end
  endfunction

  // Latest of up to six limits, each {live, time}. Every pair is compared at
  // once on its difference, so the depth is one subtract and a few gates.
  function automatic logic [8:0] latest_limit(input logic [5:0][8:0] candidates,
                                              input logic [7:0]      now);
    logic [8:0]  candidate;
    logic [7:0]  other;
    logic [5:0]  live;
    logic [5:0]  best;
    logic [7:0]  difference;
    logic [35:0] later;
    latest_limit = 9'd0;
    later = '0;
    for (int i = 0; i < 6; i++) begin
      candidate = candidates[i];
      live[i] = candidate[8] & time_ahead(candidate[7:0], now);
    end
    // later[6i + j]: candidate i lies 1 to 63 cycles after candidate j
    for (int i = 0; i < 6; i++) begin
      for (int j = i + 1; j < 6; j++) begin
        candidate = candidates[i];
        other = 8'(candidates[j]);
        difference = candidate[7:0] - other;
        later[6*i + j] = (difference[7:6] == 2'b00) && (difference[5:0] != 6'd0);
        later[6*j + i] = (difference[7:6] == 2'b11) && (difference[5:0] != 6'd0);
      end
    end
    for (int i = 0; i < 6; i++) begin
      best[i] = live[i];
      for (int j = 0; j < 6; j++) begin
        if (j < i && live[j] && !later[6*i + j]) begin
          best[i] = 1'b0;
        end
        if (j > i && live[j] && later[6*j + i]) begin
          best[i] = 1'b0;
        end
      end
      if (best[i]) begin
        latest_limit = latest_limit | candidates[i];
      end
    end
  endfunction

  // Latest of both lanes' stamps on one row
  function automatic logic [8:0] stamp_limit(input logic [8:0]  current,
                                             input logic [6:0]  row,
                                             input logic [1:0]  valid,
                                             input logic [13:0] rows,
                                             input logic [15:0] times,
                                             input logic [7:0]  now);
    logic [5:0][8:0] candidates;
    candidates = '0;
    candidates[0] = current;
    candidates[1] = {valid[0] && (rows[6:0] == row), times[7:0]};
    candidates[2] = {valid[1] && (rows[13:7] == row), times[15:8]};
    stamp_limit = latest_limit(candidates, now);
  endfunction

  // Row index {trunk, vc}
  function automatic logic [6:0] row_index(input logic [3:0] trunk, input logic [2:0] vc);
    row_index = {trunk, vc};
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
