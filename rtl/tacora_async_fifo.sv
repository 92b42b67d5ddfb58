// ============================================================================
// tacora_async_fifo.sv : eight-entry Gray-pointer clock-crossing FIFO
// ============================================================================

module tacora_async_fifo #(
  parameter int WIDTH        = 96,
  parameter bit OUTPUT_STAGE = 1'b0
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_clk_free,
  input  logic             wr_rst,
  input  logic             wr_rst_far,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [3:0]       wr_count,
  output logic             wr_stop,
  output logic [3:0]       wr_departed_gray,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_clk_free,
  input  logic             rd_rst,
  input  logic             rd_rst_far,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_active
);

  // --------------------------------------------------------------------------
  // Pointer coding
  // --------------------------------------------------------------------------

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    result[2] = result[3] ^ value[2];
    result[1] = result[2] ^ value[1];
    result[0] = result[1] ^ value[0];
    return result;
  endfunction

  logic [WIDTH-1:0] storage [8];

  logic             wr_rst_any;
  logic             wr_hold;
  logic             wr_cleared;
  logic             wr_open;
  logic             wr_clear;
  logic             wr_release;
  logic             wr_push;
  logic [3:0]       wr_bin;
  logic [3:0]       wr_bin_next;
  logic [3:0]       wr_gray;
  logic [3:0]       wr_gray_sync;
  logic             wr_open_sync;

  logic             rd_rst_any;
  logic             rd_stop;
  logic             rd_hold;
  logic             rd_cleared;
  logic             rd_open;
  logic             rd_clear;
  logic             rd_release;
  logic             rd_pop;
  logic [3:0]       rd_bin;
  logic [3:0]       rd_bin_next;
  logic [3:0]       rd_gray;
  logic [3:0]       rd_gray_sync;
  logic             rd_open_sync;
  logic             fifo_valid;
  logic [WIDTH-1:0] fifo_data;

  logic [3:0]       departed_gray_sync;

  // --------------------------------------------------------------------------
  // Write side reset state
  // --------------------------------------------------------------------------

  // A reset of either domain stops both sides. A side clears its pointer only
  // once the far side reports that it has stopped, so that the far side never
  // acts on the pointer jump. The read side reopens first, and the write side
  // follows once it sees the read side open with both counts at zero.
  assign wr_rst_any = wr_rst | wr_rst_far;
  assign wr_stop    = wr_rst_any | wr_hold;
  assign wr_clear   = wr_stop & ~rd_open_sync;
  assign wr_release = wr_cleared & ~wr_rst_any & rd_open_sync & (rd_gray_sync == 4'd0) & (departed_gray_sync == 4'd0);

  always_ff @(posedge wr_clk_free) begin
    wr_hold    <= wr_rst_any | (wr_hold & ~wr_release);
    wr_cleared <= wr_stop & (~rd_open_sync | (wr_cleared & ~wr_rst_any));
    wr_open    <= ~wr_stop;
  end

  tacora_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk_free),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  tacora_sync #(.WIDTH(1)) u_rd_open_sync (
    .clk (wr_clk_free),
    .d   (rd_open),
    .q   (rd_open_sync)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign wr_count    = wr_bin - to_binary(rd_gray_sync);
  assign wr_ready    = ~wr_stop & rd_open_sync & ~wr_count[3];
  assign wr_push     = wr_en & wr_ready;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[2:0]] <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read side reset state
  // --------------------------------------------------------------------------

  assign rd_rst_any = rd_rst | rd_rst_far;
  assign rd_stop    = rd_rst_any | rd_hold;
  assign rd_clear   = rd_stop & ~wr_open_sync;
  assign rd_release = rd_cleared & ~rd_rst_any & (wr_gray_sync == 4'd0);

  always_ff @(posedge rd_clk_free) begin
    rd_hold    <= rd_rst_any | (rd_hold & ~rd_release);
    rd_cleared <= rd_stop & (~wr_open_sync | (rd_cleared & ~rd_rst_any));
    rd_open    <= ~rd_stop;
  end

  tacora_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk_free),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  tacora_sync #(.WIDTH(1)) u_wr_open_sync (
    .clk (rd_clk_free),
    .d   (wr_open),
    .q   (wr_open_sync)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  assign fifo_valid  = ~rd_stop & (wr_gray_sync != rd_gray);
  assign fifo_data   = storage[rd_bin[2:0]];
  assign rd_active   = (wr_gray_sync != rd_gray) | rd_stop;
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  if (OUTPUT_STAGE) begin : g_output_stage

    // ------------------------------------------------------------------------
    // Two-entry output stage and departure count
    // ------------------------------------------------------------------------

    logic             out_valid;
    logic [WIDTH-1:0] out_data;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             transfer;
    logic             out_load;
    logic             skid_load;
    logic             ready_seen;
    logic             valid_seen;
    logic [3:0]       departed_bin;
    logic [3:0]       departed_bin_next;
    logic [3:0]       departed_gray;

    // rd_ready is the link's ready pin. It drives the stage and the FIFO read
    // without a register, so that a word can leave in every cycle.
    assign transfer  = out_valid & rd_ready;
    assign out_load  = ~out_valid | transfer;
    assign rd_pop    = fifo_valid & (~skid_valid | transfer);
    assign skid_load = rd_pop & (skid_valid | ~out_load);

    always_ff @(posedge rd_clk_free) begin
      if (rd_stop) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (out_load) begin
          out_valid <= skid_valid | rd_pop;
        end
        if (skid_load) begin
          skid_valid <= 1'b1;
        end else if (transfer) begin
          skid_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge rd_clk_free) begin
      if (out_load & (skid_valid | rd_pop)) begin
        out_data <= skid_valid ? skid_data : fifo_data;
      end
      if (skid_load) begin
        skid_data <= fifo_data;
      end
    end

    assign rd_valid = out_valid;
    assign rd_data  = out_data;

    // Departures are counted from a registered copy of the ready pin, one
    // cycle after the transfer. A late count only delays the core.
    assign departed_bin_next = departed_bin + 4'd1;

    always_ff @(posedge rd_clk_free) begin
      ready_seen <= rd_ready;
      valid_seen <= out_valid;
    end

    always_ff @(posedge rd_clk_free) begin
      if (rd_clear) begin
        departed_bin  <= 4'd0;
        departed_gray <= 4'd0;
      end else if (ready_seen & valid_seen & ~rd_stop) begin
        departed_bin  <= departed_bin_next;
        departed_gray <= to_gray(departed_bin_next);
      end
    end

    tacora_sync #(.WIDTH(4)) u_departed_sync (
      .clk (wr_clk_free),
      .d   (departed_gray),
      .q   (departed_gray_sync)
    );

    assign wr_departed_gray = departed_gray_sync;

  end else begin : g_plain_read

    assign rd_pop             = fifo_valid & rd_ready;
    assign rd_valid           = fifo_valid;
    assign rd_data            = fifo_data;
    assign departed_gray_sync = 4'd0;
    assign wr_departed_gray   = 4'd0;

  end

endmodule
