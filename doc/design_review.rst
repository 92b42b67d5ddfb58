.. ===========================================================================
.. design_review.rst : Tacora-TRK design review findings
.. ===========================================================================

==========================
Tacora-TRK design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and reviewed again after it was corrected. Each
finding is listed below with the failing case, the fix or the reason for none,
and the test or run that covers it. DR-1 to DR-10 come from the first review
and DR-11 to DR-15 from the second. Sections refer to the Tacora-TRK
specification.

===== ======== ========================================== ========================================== ==============================
Id    Severity Failing case                               Fix                                        Covered by
===== ======== ========================================== ========================================== ==============================
DR-1  high     Two frame-level frames of one exchange on  The view at PICK holds every change that   (run to be named) back-to-back
               lane 0, one cycle apart, members with      reached the credit unit before the PICK    frame-level frames on offsets
               offsets 0 and 31. The second frame misses  cycle, by correction at CORR and a         0 and 31 with a return in every
               the first one's debit and deskew time,     same-row bypass at PICK (section 1.7).     cycle of the window; both lanes
               which are still in the pipeline, and a     The window was fixed by the model of the   on one row in consecutive
               row write between its read and CORR, so    pipeline (section 9).                      cycles
               it picks the fast member and overtakes.
DR-2  high     A release time fixed at PICK is undone     Deskew is measured from departure, and a   (run to be named) dec_ready
               when the decision leaves late (REL         frame waits while an earlier frame of its  low across a deskew hold; a
               contention, FIFO queueing, dec_ready low   row on a slower member is in flight        stall over 256 core cycles with
               from cycle 90 to 200), and an 8-bit time   (sections 1.9, 1.10). A limit in the past  frames queued
               wraps in a long stall.                     is dropped, so a wrap cannot revive it.
DR-3  high     An exchange starts on the static member    Every routed frame passes the release      (run to be named) full set,
               of a full set, a way ages out, and its     queue, frames of one row leave a lane in   exchange on the static member,
               next frame binds a faster member by        order, and every departure stamps its      a way aged out, next frame;
               credit and arrives first.                  member (section 1.9).                      ageing while the last frame is
                                                                                                     held in a stalled FIFO
DR-4  high     Two exchanges on different trunks share a  A hit needs tag and trunk to match and     (run to be named) set and tag
               set and tag; a tag-only hit sends one to   the member to lie below the trunk's        alias across two trunks; member
               the other's trunk or to a member that its  member count (section 1.4).                count reduced by AXI under a
               trunk lacks.                                                                          bound exchange
DR-5  high     A member with credit 3 takes eight hit     Credit is signed 8-bit, saturating at      (run to be named) eight
               debits before any return. Credit clamped   -128 and +127, and compared signed; the    decisions on credit 3, then the
               at 0 loses five of them and drifts up, so  transmit side keeps it at or below +127    returns; the row reads 3
               the busiest member wins every miss.        (section 1.6).
DR-6  high     With the ingress gate closed at idle the   Pin registers, ready flops and activity    (run to be named) first word
               first descriptor is taken into a register  detectors are on ungated branches, and     after 100 idle cycles on each
               behind the gate and lost; a reset with     each synchronized reset is in every gate   link; gate-level runs from a
               the gates closed leaves queue pointers at  enable of its domain (section 4).          random start with traffic idle
               power-up values.                                                                      during reset
DR-7  high     A 16-slot pending buffer admits one new    One pending-change entry per row, so no    (run to be named) sustained
               row a cycle, so with 128 active rows it    change waits for storage; the sustained    workload over 128 rows gives
               carries 1.29 G/s against 1.70 G/s. A       workload covers all 128 rows (section      desc_per_kcycle 2000; a second
               16-row workload hid the loss.              8.6).                                      run over 64 rows
DR-8  high     Offsets 0 and 63 with alternating picks    Offsets are 5 bits (0 to 31), and          (run to be named) sustained
               make half the frames wait about 62         RQ_DEPTH is set from the reference         workload at a 31-cycle spread;
               cycles, so the queue needs about 24        model's occupancy at that spread (section  occupancy figure recorded with
               entries against 16.                        8.7).                                      the RQ_DEPTH choice
DR-9  medium   A registered dec_ready lets a lane send    dec{n}_ready drives the skid buffer's      (run to be named) dec_ready high
               a word only every other cycle, 425 M/s     load enable and the FIFO read directly,    gives one word a port cycle;
               per lane.                                  with 671 ps of budget (sections 1.11,      random dec_ready loses and
                                                          8.5).                                      repeats nothing
DR-10 medium   A row idle for 200 cycles keeps an old     Age flags let an old time expire before    (run to be named) row idle for
               time that reads 56 cycles ahead, and the   it can alias (section 1.8, per member      200 cycles, then a burst; no
               next frame is held for nothing.            since DR-14).                              hold and no early release
DR-11 high     Hits on lane 1 keep member B's shared      A frame captures its row's limit at PICK,  (run to be named) lane 1 hits
               time ahead of now; a lane 0 frame on       and only departures of its own lane raise  on the slow member every 10
               member A never becomes eligible, and lane  it afterwards, so the wait is bounded at   cycles while lane 0 binds the
               0 stops when its queue fills.              about 35 cycles (section 1.9).             fast one; lane 0 never stops
DR-12 high     With dec_ready low, a word stamped when    A departure is a completed transfer at     (run to be named) F1 on the
               it entered the skid buffer is stamped 92   dec{n}, counted in Gray code and           slow member in the skid buffer
               cycles early, and a later frame on a fast  synchronized to the core; in-flight        under back-pressure, F2 on the
               member overtakes it.                       tracking covers the FIFO and the skid      fast member behind it
                                                          buffer (section 1.10).
DR-13 high     rst_core_n alone clears the read pointer   Either domain's reset holds both sides of  (run to be named) each reset
               of an idle ingress FIFO but not the write  every FIFO and opens the gates on both     alone with the other side's gate
               pointer behind a closed port-side gate, so sides until both pointers are clear        closed; no duplicate decision
               five old descriptors are decided again.    (section 3.1).                             after reset
DR-14 high     Age flags shared by a row stay set by hits Each member's time has its own two age     (run to be named) fast-member
               on one member and keep another member's    flags, and a new stamp replaces an         hits every 40 cycles while the
               old time live until it aliases, so a       expired time (section 1.8).                slow member's time ages; no
               frame overtakes.                                                                      overtake
DR-15 high     The deskew time base stops when the        One cycle count serves both lanes and the  (run to be named) a lone queued
               credit unit's gate closes, or splits when  credit unit on an ungated branch, and the  frame with the block otherwise
               each lane counts under its own gate, so a  credit unit's gate stays open while any    idle; one lane gated for 100
               frame waits forever or overtakes.          age flag is set (sections 1.8, 4).         cycles, then traffic on both
===== ======== ========================================== ========================================== ==============================

2 Budgets confirmed by reading
==============================

The review found the budgets below to close as planned. They are estimates
until the placed and routed runs confirm them.

================================ ===================================== ===============
Budget                           Figure                                Section
================================ ===================================== ===============
LOOK stage                       about 130 ps of slack in RVT          8.1
one-cycle credit row write       about 70 to 80 ps before skew         8.2
latency                          9 of 13 core cycles                   8.3
CDC FIFO depth                   8 entries against a 6-entry loop      8.4
registered port budgets          551 ps or more inside the block       8.5
outline                          near-square at 53%                    6.2
macro pin routing                210 pins on a 33.6 um edge            5
macro input hold                 about a third of the hold-cell budget 8.9
================================ ===================================== ===============
