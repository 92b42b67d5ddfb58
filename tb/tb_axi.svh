// =============================================================================
// tb_axi.svh
// AXI4-Lite master and slave timing monitor
// =============================================================================

  // ===========================================================================
  // Requests
  // ===========================================================================

  // One server process runs every access, so the access code exists once.
  // Callers queue a request and wait for its completion.
  int         axi_completed;
  bit [31:0]  axi_result    [64];
  bit [31:0]  axi_result_hi [64];
  bit         axi_ok        [64];
  bit         axi_flag      [64];
  int         axi_bready_percent;
  int         axi_rready_percent;

  // The master drives 100 ps after the clk_cfg edge, because an assignment
  // from a task at the edge itself would race the slave's flops.
  localparam int AXI_SKEW_PS = 100;

  task automatic axi_skew();
    #(AXI_SKEW_PS * 1ps);
  endtask

  task automatic axi_align();
    if (now_ps() == cfg_edge_ps) axi_skew();
  endtask

  task automatic axi_init();
    cfg_awvalid = 1'b0;
    cfg_awaddr  = '0;
    cfg_wvalid  = 1'b0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;
    cfg_bready  = 1'b1;
    cfg_arvalid = 1'b0;
    cfg_araddr  = '0;
    cfg_rready  = 1'b1;
    axi_completed = 0;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
  endtask

  task automatic axi_call(axi_request request, output bit [31:0] result, output bit [31:0] result_hi,
                          output bit ok, output bit flag);
    int id;
    id = model.enqueue(request);
    wait (axi_completed > id);
    result    = axi_result[id % 64];
    result_hi = axi_result_hi[id % 64];
    ok        = axi_ok[id % 64];
    flag      = axi_flag[id % 64];
  endtask

  task automatic axi_write_status(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, output bit ok);
    bit [31:0] result;
    bit [31:0] result_hi;
    bit flag;
    axi_call(model.request(AXI_WRITE, addr, data, strobe), result, result_hi, ok, flag);
  endtask

  // Writes and expected reads are posted; axi_sync waits until all have run.
  function automatic void axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    model.write(addr, data, strobe);
  endfunction

  function automatic void axi_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    model.expect_value(addr, expected, mask);
  endfunction

  task automatic axi_sync();
    wait (axi_completed == model.axi_issued);
  endtask

  task automatic axi_read_status(bit [11:0] addr, output bit [31:0] data, output bit ok);
    bit [31:0] result_hi;
    bit flag;
    axi_call(model.request(AXI_READ, addr, 32'h0, 4'h0), data, result_hi, ok, flag);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
    bit ok;
    axi_read_status(addr, data, ok);
    if (!ok) fail($sformatf("AXI read of %h did not complete", addr));
  endtask

  // Table debug read: DBG_CTRL, wait for dbg_busy to clear, then the word.
  task automatic dbg_read(int table_id, int row, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    bit ok;
    bit flag;
    axi_call(model.request(AXI_DEBUG, REG_DBG_CTRL, (32'(table_id) << 8) | 32'(row), 4'hF), low, high, ok, flag);
    if (!ok) fail($sformatf("debug read of table %0d row %0d did not complete", table_id, row));
    word = {high, low};
  endtask

  // Address and data presented apart: the slave must wait for both.
  task automatic axi_write_split(bit [11:0] addr, bit [31:0] data, bit address_first, int delay);
    axi_request q;
    bit [31:0] result;
    bit [31:0] result_hi;
    bit ok;
    bit flag;
    q = model.request(AXI_SPLIT, addr, data, address_first ? 4'hF : 4'hE);
    q.delay = delay;
    axi_call(q, result, result_hi, ok, flag);
    if (!ok) fail("split write did not complete");
  endtask

  // Write and read presented in the same cycle. Returns the read data and
  // whether both address transfers happened at one edge.
  task automatic axi_together(bit [11:0] waddr, bit [31:0] wdata, bit [11:0] raddr,
                              output bit [31:0] rdata, output bit same_edge);
    axi_request q;
    bit [31:0] result_hi;
    bit ok;
    q = model.request(AXI_TOGETHER, waddr, wdata, 4'hF);
    q.read_addr = raddr;
    axi_call(q, rdata, result_hi, ok, same_edge);
    if (!ok) fail("simultaneous write and read did not complete");
  endtask

  // ===========================================================================
  // Server
  // ===========================================================================

  task automatic do_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, bit split,
                          bit address_first, int delay, output bit ok);
    bit aw_done;
    bit w_done;
    int waited;
    ok = 1'b0;
    if (!rst_cfg_n) return;
    axi_align();
    cfg_awaddr = addr;
    cfg_wdata  = data;
    cfg_wstrb  = strobe;
    if (split) begin
      if (address_first) cfg_awvalid = 1'b1;
      else cfg_wvalid = 1'b1;
      repeat (delay) begin
        @(posedge clk_cfg);
        if (cfg_awready || cfg_wready) fail("write channel ready before both awvalid and wvalid");
      end
      axi_skew();
    end
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    waited  = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        axi_skew();
        cfg_awvalid = 1'b0;
        cfg_wvalid  = 1'b0;
        return;
      end
      if (cfg_awvalid && cfg_awready) aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
      waited = waited + 1;
      if (aw_done && w_done) model.cfg_begin(addr, data, strobe, core_count);
      axi_skew();
      if (aw_done) cfg_awvalid = 1'b0;
      if (w_done) cfg_wvalid = 1'b0;
      if (waited > 200) begin
        fail($sformatf("AXI write of %h: no awready/wready", addr));
        cfg_awvalid = 1'b0;
        cfg_wvalid  = 1'b0;
        return;
      end
    end
    waited = 0;
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) return;
      if (cfg_bvalid && cfg_bready) break;
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("AXI write of %h: no write response", addr));
        return;
      end
    end
    if (cfg_bresp != 2'b00) fail($sformatf("AXI write of %h: bresp %0d", addr, cfg_bresp));
    model.cfg_end(addr, strobe, core_count);
    ok = 1'b1;
  endtask

  task automatic do_read(bit [11:0] addr, output bit [31:0] data, output bit ok);
    int waited;
    ok = 1'b0;
    data = '0;
    if (!rst_cfg_n) return;
    axi_align();
    cfg_araddr  = addr;
    cfg_arvalid = 1'b1;
    waited = 0;
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        axi_skew();
        cfg_arvalid = 1'b0;
        return;
      end
      if (cfg_arvalid && cfg_arready) break;
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("AXI read of %h: no arready", addr));
        axi_skew();
        cfg_arvalid = 1'b0;
        return;
      end
    end
    axi_skew();
    cfg_arvalid = 1'b0;
    waited = 0;
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) return;
      if (cfg_rvalid && cfg_rready) break;
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("AXI read of %h: no read data", addr));
        return;
      end
    end
    if (cfg_rresp != 2'b00) fail($sformatf("AXI read of %h: rresp %0d", addr, cfg_rresp));
    data = cfg_rdata;
    ok = 1'b1;
  endtask

  task automatic do_together(bit [11:0] waddr, bit [31:0] wdata, bit [11:0] raddr,
                             output bit [31:0] rdata, output bit same_edge, output bit ok);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int aw_edge;
    int ar_edge;
    int waited;
    axi_align();
    cfg_awaddr  = waddr;
    cfg_wdata   = wdata;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_araddr  = raddr;
    cfg_arvalid = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ar_done = 1'b0;
    b_done  = 1'b0;
    r_done  = 1'b0;
    aw_edge = -1;
    ar_edge = -2;
    rdata   = '0;
    waited  = 0;
    while (!(b_done && r_done) && waited < 100) begin
      @(posedge clk_cfg);
      waited = waited + 1;
      if (aw_done && w_done && cfg_bvalid && cfg_bready && !b_done) begin
        b_done = 1'b1;
        model.cfg_end(waddr, 4'hF, core_count);
      end
      if (ar_done && cfg_rvalid && cfg_rready && !r_done) begin
        r_done = 1'b1;
        rdata = cfg_rdata;
      end
      if (cfg_awvalid && cfg_awready) begin
        aw_done = 1'b1;
        aw_edge = cfg_count;
      end
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
      if (cfg_arvalid && cfg_arready) begin
        ar_done = 1'b1;
        ar_edge = cfg_count;
      end
      if (aw_done && w_done && aw_edge == cfg_count) model.cfg_begin(waddr, wdata, 4'hF, core_count);
      axi_skew();
      if (aw_done) cfg_awvalid = 1'b0;
      if (w_done) cfg_wvalid = 1'b0;
      if (ar_done) cfg_arvalid = 1'b0;
    end
    ok = b_done && r_done;
    same_edge = (aw_edge == ar_edge);
  endtask

  task automatic do_debug(bit [31:0] control, output bit [31:0] low, output bit [31:0] high,
                          output bit ok);
    bit [31:0] status;
    int polls;
    low = '0;
    high = '0;
    do_write(REG_DBG_CTRL, control, 4'hF, 1'b0, 1'b0, 0, ok);
    if (!ok) return;
    polls = 0;
    do begin
      do_read(REG_STATUS, status, ok);
      polls = polls + 1;
    end while (ok && status[1] && polls < 100);
    if (!ok) return;
    if (status[1]) begin
      fail($sformatf("debug read %h: dbg_busy stays 1", control));
      ok = 1'b0;
      return;
    end
    do_read(REG_DBG_DATA_LO, low, ok);
    if (ok) do_read(REG_DBG_DATA_HI, high, ok);
  endtask

  initial begin : axi_server
    axi_request q;
    bit [31:0] result;
    bit [31:0] result_hi;
    bit ok;
    bit flag;
    forever begin
      wait (model.axi_queue.size() != 0);
      q = model.axi_queue.pop_front();
      result = '0;
      result_hi = '0;
      flag = 1'b0;
      case (q.kind)
        AXI_WRITE:    do_write(q.addr, q.data, q.strobe, 1'b0, 1'b0, 0, ok);
        AXI_READ:     do_read(q.addr, result, ok);
        AXI_EXPECT: begin
          do_read(q.addr, result, ok);
          if (ok && (result & q.mask) != (q.data & q.mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", q.addr, result, q.data, q.mask));
        end
        AXI_SPLIT:    do_write(q.addr, q.data, 4'hF, 1'b1, q.strobe[0], q.delay, ok);
        AXI_TOGETHER: do_together(q.addr, q.data, q.read_addr, result, flag, ok);
        default:      do_debug(q.data, result, result_hi, ok);
      endcase
      if (q.posted && !ok && rst_cfg_n)
        fail($sformatf("AXI access to %h did not complete", q.addr));
      axi_result[axi_completed % 64]    = result;
      axi_result_hi[axi_completed % 64] = result_hi;
      axi_ok[axi_completed % 64]        = ok;
      axi_flag[axi_completed % 64]      = flag;
      axi_completed = axi_completed + 1;
    end
  end

  // ===========================================================================
  // Slave timing monitor
  // ===========================================================================

  // With both valids first seen at edge k and no response waiting, the
  // slave's ready is 1 at edge k + 2 only, and its response valid from edge
  // k + 3 (Tacora-TRK interface, section 4.1). State 0 idle, 1 request
  // seen, 2 response owed.
  int        write_state;
  int        write_start;
  int        read_state;
  int        read_start;
  bit        prev_bvalid;
  bit        prev_bready;
  bit        prev_rvalid;
  bit        prev_rready;
  bit [31:0] prev_rdata;
  bit [1:0]  prev_bresp;

  // A request that starts within 8 cycles of rst_cfg_n meets the slave
  // while its reset synchronizer releases, so only its order is checked.
  bit write_exempt;
  bit read_exempt;

  always @(posedge clk_cfg) begin
    bit checked;
    checked = rst_cfg_n && (cfg_count - cfg_release_cfg >= 8);

    if (!rst_cfg_n && cfg_count - cfg_assert_cfg >= 6) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)
        fail("AXI ready or valid is 1 during rst_cfg_n");
    end

    if (!rst_cfg_n) begin
      write_state = 0;
      read_state = 0;
    end else begin
      if (checked) begin
        if (cfg_awready != cfg_wready)
          fail($sformatf("cfg_awready %0b and cfg_wready %0b differ", cfg_awready, cfg_wready));
        if (cfg_bvalid && cfg_bresp != 2'b00) fail("cfg_bresp is not OKAY");
        if (cfg_rvalid && cfg_rresp != 2'b00) fail("cfg_rresp is not OKAY");
        if (prev_bvalid && !prev_bready && (!cfg_bvalid || cfg_bresp != prev_bresp))
          fail("write response dropped or changed before bready");
        if (prev_rvalid && !prev_rready && (!cfg_rvalid || cfg_rdata != prev_rdata))
          fail("read data dropped or changed before rready");
      end

      // write channel
      case (write_state)
        0: begin
          if (checked && cfg_awready) fail("cfg_awready is 1 without a write request");
          if (checked && cfg_bvalid && !prev_bvalid) fail("cfg_bvalid rose without a write transfer");
          if (cfg_awvalid && cfg_wvalid && !cfg_bvalid) begin
            write_state = 1;
            write_start = cfg_count;
            write_exempt = !checked;
          end
        end
        1: begin
          if (write_exempt) begin
            if (cfg_awready) write_state = 2;
          end else if (cfg_count - write_start == 2) begin
            if (!cfg_awready) fail("cfg_awready is not 1 two edges after awvalid and wvalid");
            write_state = 2;
          end else if (cfg_awready) fail("cfg_awready is 1 one edge after awvalid and wvalid");
        end
        default: begin
          if (cfg_awready) fail("cfg_awready is 1 while a write response is owed");
          if (!write_exempt && cfg_count - write_start == 3 && !cfg_bvalid)
            fail("cfg_bvalid is not 1 three edges after awvalid and wvalid");
          if (cfg_bvalid && cfg_bready) write_state = 0;
        end
      endcase

      // read channel
      case (read_state)
        0: begin
          if (checked && cfg_arready) fail("cfg_arready is 1 without a read request");
          if (checked && cfg_rvalid && !prev_rvalid) fail("cfg_rvalid rose without a read transfer");
          if (cfg_arvalid && !cfg_rvalid) begin
            read_state = 1;
            read_start = cfg_count;
            read_exempt = !checked;
          end
        end
        1: begin
          if (read_exempt) begin
            if (cfg_arready) read_state = 2;
          end else if (cfg_count - read_start == 2) begin
            if (!cfg_arready) fail("cfg_arready is not 1 two edges after arvalid");
            read_state = 2;
          end else if (cfg_arready) fail("cfg_arready is 1 one edge after arvalid");
        end
        default: begin
          if (cfg_arready) fail("cfg_arready is 1 while read data is owed");
          if (!read_exempt && cfg_count - read_start == 3 && !cfg_rvalid)
            fail("cfg_rvalid is not 1 three edges after arvalid");
          if (cfg_rvalid && cfg_rready) read_state = 0;
        end
      endcase
    end

    prev_bvalid = cfg_bvalid;
    prev_bready = cfg_bready;
    prev_bresp  = cfg_bresp;
    prev_rvalid = cfg_rvalid;
    prev_rready = cfg_rready;
    prev_rdata  = cfg_rdata;

    cfg_bready <= model.rand_percent(axi_bready_percent);
    cfg_rready <= model.rand_percent(axi_rready_percent);
  end
