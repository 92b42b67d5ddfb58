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

  task automatic test_review();
    power_on();
    model.trunk_simple(2, 0, 31, 0, 0, 2, 1'b0);
    model.set_route(2, 2);
    checkpoint();
    review_cross_lane_hits();
    review_member_age_flags();
  endtask
