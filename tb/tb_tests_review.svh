// =============================================================================
// tb_tests_review.svh
// Directed cases from the design review
// =============================================================================

  // Case: one trunk and VC with member 0 (offset 0) and member 1 (offset
  // 31). Lane 1 streams hits on member 1 every 8 port cycles. A new
  // exchange on lane 0 binds member 0, and lane 0 keeps sending on the row.
  // No lane 0 frame may wait beyond a bounded time.
  task automatic review_cross_lane_hits();
    exchange_t xb;
    exchange_t xa;
    exchange_t other;

    info("hits on lane 1 against held frames of lane 0");
    model.credit(2, 0, 0, 1, 0, 0);
    checkpoint();
    xb = model.make_exchange(1, 2, 0);
    model.send(1, xb);
    checkpoint();
    for (int k = 0; k < 100; k++) model.send(1, xb, 7);
    port_cycles(40);
    model.deadline_limit = 120;
    xa = model.make_exchange(0, 2, 0);
    other = model.make_exchange(0, 2, 0);
    for (int k = 0; k < 40; k++) begin
      model.send(0, xa, 3);
      if (k % 3 == 0) model.send(0, other, 2);
    end
    model.deadline_limit = 0;
    checkpoint();
  endtask

  // Case: member 0 (offset 0) and member 1 (offset 31) of one row, all on
  // lane 0. XB departs at about cycle 0 (time 31), hits on XA (member 0)
  // depart every 40 cycles, XB departs again at about 160 (time 191), and a
  // new exchange that binds member 0 at about 175 must arrive after 191.
  task automatic review_member_age_flags();
    exchange_t xa;
    exchange_t xb;
    exchange_t xm;
    int step;

    info("age flags of each member's deskew time");
    model.credit(2, 1, 0, 1, 0, 0);
    checkpoint();
    xb = model.make_exchange(0, 2, 1);
    model.send(0, xb);
    drain();
    xa = model.make_exchange(0, 2, 1);
    model.send(0, xa);
    checkpoint();
    step = (40 * core_ps) / port_ps;
    model.send(0, xb, 20);
    model.send(0, xa, step);
    model.send(0, xa, step);
    model.credit(2, 1, 12, 0, 0, 0);
    model.send(0, xa, step);
    model.send(0, xb, step);
    xm = model.make_exchange(0, 2, 1);
    model.send(0, xm, (15 * core_ps) / port_ps);
    model.send(0, xm, 0);
    checkpoint();
  endtask

  // ===========================================================================
  // Counterexamples of the protocol models, at offsets 0 and 31
  // ===========================================================================

  // CE-1: a hit on member 0 right after a frame of another exchange of the
  // row bound to member 1 must wait for that frame's arrival.
  task automatic review_ce1();
    exchange_t x0;
    exchange_t x1;
    info("CE-1: hit behind a slower frame of another exchange");
    for (int k = 0; k < 4; k++) begin
      model.credit(2, 2 + k, 1, 1, 0, 0);
      checkpoint();
      x0 = model.make_exchange(0, 2, 2 + k);
      x1 = model.make_exchange(0, 2, 2 + k);
      model.send(0, x0);
      model.send(0, x1, k);
      model.send(0, x0, k);
      model.send(0, x0, 0);
      checkpoint();
    end
  endtask

  // CE-2 and CE-3: both lanes pick member 0 of a frame-level row in one
  // cycle, and a later lane 0 frame must see both debits and pick member 1.
  // gap is the port cycles between the first and the later lane 0 frame.
  task automatic review_ce2_ce3();
    exchange_t e;
    info("CE-2, CE-3: both lanes debit, then a later pick");
    for (int k = 0; k < 4; k++) begin
      model.credit(1, k, 2, 1, 0, 0);
      checkpoint();
      e = model.make_exchange(0, 1, k);
      model.send(0, e, 40, 1'b0, 1'b1);
      e = model.make_exchange(1, 1, k);
      model.send(1, e, 40, 1'b0, 1'b1);
      e = model.make_exchange(0, 1, k);
      model.send(0, e, k, 1'b0, 1'b1);
      checkpoint();
    end
  endtask

  // CE-4: two frames of a new exchange back to back bind once.
  task automatic review_ce4();
    exchange_t e;
    info("CE-4: one binding for two frames of a new exchange");
    model.credit(2, 6, 5, 5, 0, 0);
    checkpoint();
    for (int k = 0; k < 3; k++) begin
      e = model.make_exchange(k % 2, 2, 6);
      model.send(k % 2, e, 4);
      model.send(k % 2, e, 0);
      model.send(k % 2, e, 0);
      checkpoint();
      check_xt_set(k % 2, int'(model.exchange_crc(k % 2, e) & 32'h7F));
    end
  endtask

  // CE-5: F1 on member 1 leaves under single-cycle dec0_ready pulses while
  // F2 on member 0 is at PICK or in the RQ slot. F2 must arrive after F1.
  task automatic review_ce5();
    exchange_t e;
    info("CE-5: departure seen while the next frame is at PICK");
    set_ready(0, READY_RANDOM, 25);
    for (int k = 0; k < 6; k++) begin
      model.credit(1, 4 + k % 4, 1, 1, 0, 0);
      checkpoint();
      e = model.make_exchange(1, 1, 4 + k % 4);
      model.send(1, e, 10, 1'b0, 1'b1);
      e = model.make_exchange(0, 1, 4 + k % 4);
      model.send(0, e, 11, 1'b0, 1'b1);
      model.send(0, e, k, 1'b0, 1'b1);
      checkpoint();
    end
    set_ready(0, READY_ALWAYS);
  endtask

  // CE-6: F1 (member 1) waits in the release register behind a full
  // decision FIFO and F2 (member 0) is queued with a live limit from an
  // earlier departure P. dec0_ready stays low for 300 core cycles, so the
  // limit passes and the 8-bit count wraps. When F1 leaves, F2 must still
  // arrive after it.
  task automatic review_ce6();
    exchange_t xb;
    exchange_t xa;
    exchange_t filler;
    int transfers;
    info("CE-6: queued limit across a long stall");
    model.credit(2, 7, 0, 1, 0, 0);
    checkpoint();
    xb = model.make_exchange(0, 2, 7);
    model.send(0, xb);
    checkpoint();
    xa = model.make_exchange(0, 2, 7);
    model.send(0, xa);
    checkpoint();
    transfers = dec_transfers[0];
    model.send(0, xb);
    while (dec_transfers[0] == transfers) @(posedge clk_port);
    set_ready(0, READY_LOW);
    for (int k = 0; k < 10; k++) begin
      filler = model.make_exchange(0, 10, k % 8);
      model.send(0, filler);
    end
    model.send(0, xb);
    model.send(0, xa);
    core_cycles(300);
    set_ready(0, READY_ALWAYS);
    checkpoint();
  endtask

  task automatic test_review();
    power_on();
    model.trunk_simple(1, 0, 31, 0, 0, 2, 1'b1);
    model.trunk_simple(2, 0, 31, 0, 0, 2, 1'b0);
    model.set_route(1, 1);
    model.set_route(2, 2);
    checkpoint();
    review_cross_lane_hits();
    review_member_age_flags();
    review_ce1();
    review_ce2_ce3();
    review_ce4();
    review_ce5();
    review_ce6();
  endtask

  // ===========================================================================
  // Reference model vectors
  // ===========================================================================

  // Hash vectors check the bench's own CRC, set, tag and static member
  // against the reference model. Decision vectors are replayed one command
  // at a time on an idle block, and every decision must equal the model's
  // word.
  task automatic test_vectors();
    bit [31:0] hash [4096];
    int fd;
    int lines;
    int count;
    string text;
    bit [31:0] addr;
    bit [31:0] data;
    bit [63:0] word;
    bit [95:0] desc;
    bit [63:0] expected;
    int lane;

    info("hash vectors of the reference model");
    for (int i = 0; i < 4096; i++) hash[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/hash_vectors.hex", hash);
    count = 0;
    for (int v = 0; v < 372 && hash[11 * v + 10] != 32'hFFFF_FFFF; v++) begin
      bit [31:0] crc;
      crc = crc32(hash[11 * v + 3], hash_key(hash[11 * v][23:0], hash[11 * v + 1][23:0], hash[11 * v + 2][15:0]));
      count = count + 1;
      if (crc != hash[11 * v + 4] || int'(crc[6:0]) != int'(hash[11 * v + 5]) ||
          int'(crc[18:7]) != int'(hash[11 * v + 6]))
        fail($sformatf("hash vector %0d: bench crc %h, reference %h", v, crc, hash[11 * v + 4]));
      for (int n = 1; n <= 4; n++)
        if (static_member(crc, n) != int'(hash[11 * v + 6 + n]))
          fail($sformatf("hash vector %0d: static member for %0d members %0d, reference %0d",
                         v, n, static_member(crc, n), hash[11 * v + 6 + n]));
    end
    if (count < 300) fail($sformatf("only %0d hash vectors read", count));
    info($sformatf("%0d hash vectors", count));

    power_on();
    info("decision vectors of the reference model");
    fd = $fopen("tests/cases/decision_vectors.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/decision_vectors.txt");
      return;
    end
    lines = 0;
    count = 0;
    while ($fgets(text, fd) != 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      lines = lines + 1;
      case (text.substr(0, 0))
        "W": begin
          void'($sscanf(text, "W %h %h", addr, data));
          model.write(addr[11:0], data);
          axi_sync();
          core_cycles(64);
        end
        "C": begin
          crd_item item;
          void'($sscanf(text, "C %h", word));
          item.word = word;
          item.gap = 0;
          model.crd_queue.push_back(item);
          drain();
          core_cycles(64);
        end
        "D": begin
          void'($sscanf(text, "D %h %h %h", lane, desc, expected));
          model.send_reference(lane, desc, expected);
          count = count + 1;
          drain();
        end
        default: fail($sformatf("decision vectors: unknown command %s", text));
      endcase
    end
    $fclose(fd);
    if (count < 400) fail($sformatf("only %0d decision vectors replayed", count));
    info($sformatf("%0d commands, %0d decisions against the reference model", lines, count));
    checkpoint();
  endtask
