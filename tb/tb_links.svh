// =============================================================================
// tb_links.svh
// Ingress, credit-return and decision link drivers
// =============================================================================

  // ===========================================================================
  // Ingress
  // ===========================================================================

  ing_item ing_current [2];
  bit      ing_loaded  [2];
  int      ing_wait    [2];
  bit      ing_source  [2];
  int      ing_accepted[2];
  int      ing_refused [2];

  // ===========================================================================
  // Credit return
  // ===========================================================================

  crd_item crd_current;
  bit      crd_loaded;
  int      crd_wait;
  bit      crd_source;
  int      crd_accepted;

  // ===========================================================================
  // Decision sinks
  // ===========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int        dec_mode      [2];
  int        dec_percent   [2];
  bit        dec_seen      [2];
  int        dec_first     [2];
  bit        dec_waiting   [2];
  bit [63:0] dec_held      [2];
  int        dec_transfers [2];

  task automatic links_init();
    for (int l = 0; l < 2; l++) begin
      ing_valid[l]    = 1'b0;
      ing_data[l]     = '0;
      ing_loaded[l]   = 1'b0;
      ing_wait[l]     = 0;
      ing_source[l]   = 1'b0;
      ing_accepted[l] = 0;
      ing_refused[l]  = 0;
      dec_ready[l]    = 1'b1;
      dec_mode[l]     = READY_ALWAYS;
      dec_percent[l]  = 100;
      dec_seen[l]     = 1'b0;
      dec_first[l]    = 0;
      dec_waiting[l]  = 1'b0;
      dec_held[l]     = '0;
      dec_transfers[l] = 0;
    end
    crd_valid    = 1'b0;
    crd_data     = '0;
    crd_loaded   = 1'b0;
    crd_wait     = 0;
    crd_source   = 1'b0;
    crd_accepted = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Ingress drivers
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < 2; l++) begin : g_ingress
    always @(posedge clk_port) begin
      if (ing_valid[l] && !ing_ready[l]) ing_refused[l] = ing_refused[l] + 1;
      if (ing_valid[l] && ing_ready[l]) begin
        model.accept(l, ing_current[l], now_ps(), port_count, core_edges_before(now_ps() + port_ps),
                     !rst_core_n || !rst_port_n);
        ing_accepted[l] = ing_accepted[l] + 1;
        ing_loaded[l] = 1'b0;
      end

      if (!ing_loaded[l]) begin
        if (model.ing_queue[l].size() == 0 && ing_source[l])
          model.ing_queue[l].push_back(model.workload_descriptor(l));
        if (model.ing_queue[l].size() > 0) begin
          ing_current[l] = model.ing_queue[l].pop_front();
          ing_loaded[l] = 1'b1;
          ing_wait[l] = ing_current[l].gap;
        end
      end

      if (ing_loaded[l] && ing_wait[l] > 0) begin
        ing_wait[l] = ing_wait[l] - 1;
        ing_valid[l] <= 1'b0;
      end else if (ing_loaded[l]) begin
        ing_valid[l] <= 1'b1;
        ing_data[l]  <= ing_current[l].word;
      end else begin
        ing_valid[l] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit-return driver
  // ---------------------------------------------------------------------------

  always @(posedge clk_port) begin
    if (crd_valid && crd_ready) begin
      model.credit_accept(crd_current.word, core_edges_before(now_ps() + port_ps));
      crd_accepted = crd_accepted + 1;
      crd_loaded = 1'b0;
    end

    if (!crd_loaded) begin
      crd_item item;
      if (model.crd_queue.size() == 0 && crd_source && model.workload_credit(port_count, item))
        model.crd_queue.push_back(item);
      if (model.crd_queue.size() > 0) begin
        crd_current = model.crd_queue.pop_front();
        crd_loaded = 1'b1;
        crd_wait = crd_current.gap;
      end
    end

    if (crd_loaded && crd_wait > 0) begin
      crd_wait = crd_wait - 1;
      crd_valid <= 1'b0;
    end else if (crd_loaded) begin
      crd_valid <= 1'b1;
      crd_data  <= crd_current.word;
    end else begin
      crd_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision sinks and output protocol
  // ---------------------------------------------------------------------------

  // A word that was valid and not taken must stay valid and unchanged, except
  // while a reset that clears the output stage is in effect.
  for (genvar l = 0; l < 2; l++) begin : g_decision
    always @(posedge clk_port) begin
      bit        valid;
      bit [63:0] data;
      valid = dec_valid[l];
      data  = dec_data[l];

      if (dec_waiting[l] && !port_reset_window(8)) begin
        if (!valid)
          fail($sformatf("dec%0d_valid fell without a transfer (word %h)", l, dec_held[l]));
        else if (data != dec_held[l])
          fail($sformatf("dec%0d_data changed while waiting: %h to %h", l, dec_held[l], data));
      end

      if (valid && !dec_seen[l]) begin
        dec_seen[l]  = 1'b1;
        dec_first[l] = port_count;
      end
      if (!valid) dec_seen[l] = 1'b0;

      if (valid && dec_ready[l]) begin
        dec_transfers[l] = dec_transfers[l] + 1;
        model.decision(l, data, dec_first[l], port_core[(dec_first[l] - 2) % 1024], now_ps(), port_count,
                       !rst_core_n || !rst_port_n);
        dec_seen[l] = 1'b0;
      end
      dec_waiting[l] = valid && !dec_ready[l];
      dec_held[l]    = data;

      case (dec_mode[l])
        READY_ALWAYS: dec_ready[l] <= 1'b1;
        READY_RANDOM: dec_ready[l] <= model.rand_percent(dec_percent[l]);
        default:      dec_ready[l] <= 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reset windows
  // ---------------------------------------------------------------------------

  // True while rst_core_n or rst_port_n has been low for at least settle
  // port cycles, or was released less than settle cycles ago.
  function automatic bit port_reset_window(int settle);
    if (!rst_core_n || !rst_port_n) return 1'b1;
    if (port_count - core_release_port < settle) return 1'b1;
    if (port_count - port_release_port < settle) return 1'b1;
    return 1'b0;
  endfunction

  // Ports behind a reset in effect show ready 0 and valid 0. After
  // rst_core_n, ingress and credit ready stay 0 through the 128-cycle sweep.
  always @(posedge clk_port) begin
    bit core_effect;
    bit port_effect;
    core_effect = !rst_core_n && (port_count - core_assert_port >= 6);
    port_effect = !rst_port_n && (port_count - port_assert_port >= 6);
    if (core_effect || port_effect) begin
      if (ing_ready[0] || ing_ready[1] || crd_ready)
        fail($sformatf("ready is 1 during %s reset (ing0 %0b ing1 %0b crd %0b)",
                       core_effect ? "core" : "port", ing_ready[0], ing_ready[1], crd_ready));
      if (dec_valid[0] || dec_valid[1])
        fail($sformatf("decision valid is 1 during %s reset", core_effect ? "core" : "port"));
    end
    if (rst_core_n && core_release_core > 0 && core_count - core_release_core < 128) begin
      if (ing_ready[0] || ing_ready[1] || crd_ready)
        fail($sformatf("ready is 1 only %0d core cycles after rst_core_n, before the sweep ends",
                       core_count - core_release_core));
    end
  end

  // ---------------------------------------------------------------------------
  // Link helpers
  // ---------------------------------------------------------------------------

  function automatic bit links_idle();
    for (int l = 0; l < 2; l++)
      if (model.ing_queue[l].size() != 0 || ing_loaded[l] || ing_source[l]) return 1'b0;
    if (model.crd_queue.size() != 0 || crd_loaded || crd_source) return 1'b0;
    return 1'b1;
  endfunction

  task automatic set_ready(int lane, int mode, int percent = 100);
    dec_mode[lane] = mode;
    dec_percent[lane] = percent;
  endtask

