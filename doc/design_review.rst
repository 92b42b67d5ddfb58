.. ===========================================================================
.. design_review.rst : Tacora-TRK design review findings
.. ===========================================================================

==========================
Tacora-TRK design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and reviewed again after it was corrected.
Each finding is listed below with its failing case, the fix and the test or
run that covers it. DR-1 to DR-10 come from the first review and DR-11 to
DR-15 from the second, and every one of them was fixed. DR-16 to DR-18
(section 1.1) come from a review of the trunk tree, DR-19 to DR-24
(section 1.2) from a review of the balanced tree, DR-25 to DR-31
(section 1.3) from a review of the ECO on the routed layout, and DR-32 to
DR-39 (section 1.4) from a review of the clock trunk stage, and DR-40 to
DR-49 (section 1.5) from a review of the spare cells and of the trunks
routed in the route stage; their status is given with them. Spec refers to the Tacora-TRK specification, and the
testbench runs are named as the bench names them.

===== ======== ======================================== ========================================== ==================================
Id    Severity Failing case                             Fix                                        Covered by
===== ======== ======================================== ========================================== ==================================
DR-1  high     Two frame-level frames of one exchange   The view at PICK is the copy read at CFG   credit (DR-1 case, both lanes on
               on lane 0, one cycle apart, members at   with every later row write merged, less    one row, timed picks across
               offsets 0 and 31. The second misses the  the pending debits sampled in the cycle    lanes), review (CE-2, CE-3),
               first one's debit and a row write        before PICK, the debits of that cycle and  pipeline model
               between its read and CORR, picks the     the one before it, and the debits of the
               fast member and overtakes.               PICK cycle (spec 1.7). The pipeline model
                                                        fixed the windows (CE-2, CE-3), and the
                                                        credit unit's debit register moved them by
                                                        one cycle.
DR-2  high     A release time fixed at PICK is undone   Deskew counts from the completed transfer, deskew (DR-2 cases, 110 and 300
               when the decision leaves late (REL       a frame waits while a slower frame of its  port cycles of dec_ready low,
               contention, a full FIFO, dec0_ready low  row is in flight, and a queued limit is    release bounds), review (CE-6),
               from cycle 90 to 200), and an 8-bit time dropped once passed (spec 1.9, 1.10). The  pipeline model at offsets 0 and 4
               wraps in a long stall.                   model found the drop (CE-6).
DR-3  high     An exchange starts on the static member  Every routed frame passes the release      exchange (DR-3 cases, static
               of a full set, a way ages out, and its   queue, the frames of a row leave a lane in member then bound, ageing while
               next frame binds a faster member by      order, and every departure stamps its      the last frame is held)
               credit and arrives first.                member (spec 1.9).
DR-4  high     Exchanges on two trunks share a set and  A hit needs tag and trunk to match and the exchange (alias across trunks,
               tag, and a tag-only hit sends one to the member to lie below the trunk's member     member count reduced under a bound
               other's trunk or to a member its trunk   count (spec 1.4).                          exchange)
               lacks.
DR-5  high     A member with credit 3 takes eight hit   Credit is signed 8-bit, saturates at -128  credit (DR-5 case, both saturation
               debits before any return. Credit clamped and +127 and is compared signed, and the   limits, signed compare)
               at 0 loses five of them and drifts up,   transmit side keeps it at or below +127
               so the busiest member wins every miss.   (spec 1.6).
DR-6  high     With the ingress gate closed at idle,    Pin registers, ready flops and activity    credit and exchange (first word
               the first descriptor is taken into a     detectors are ungated, and every reset     after idle), reset_mid (idle
               register behind the gate and lost. A     that acts on a unit is in its gate enable  reset), reset_min from a random
               reset with the gates closed leaves queue (spec 4).                                  start
               pointers at power-up values.
DR-7  high     A 16-slot pending buffer admits one new  One pending entry per row, so no change    workload (desc_per_kcycle 2000
               row a cycle, so with 128 active rows it  waits for storage, and a sustained         over 128 rows), rows64 (judged
               carries 1.29 G/s against 1.70 G/s. A     workload over all 128 rows (spec 1.5,      exactly at 2000, spec 8.8)
               16-row workload hid it.                  8.6).
DR-8  high     Offsets 0 and 63 with alternating picks  Offsets are 5 bits (0 to 31), and RQ_DEPTH Release-queue depth, model sweep
               make half the frames wait about 62       is 16 from the model's occupancy at the    (runs A and C), workload
               cycles, so a lane needs about 24 entries 31-cycle spread (spec 8.7).
               against 16.
DR-9  medium   A registered dec_ready lets a lane send  dec{n}_ready drives the output stage's     deskew (DR-9 case), workload
               a word only every other cycle, 425 M/s a load enable and the FIFO read directly,
               lane.                                    with 671 ps of budget (spec 1.11, 8.5).
DR-10 medium   A row idle for 200 cycles keeps an old   Two age flags expire a time before it can  deskew (DR-10 case, idle rows then
               time that reads 56 cycles ahead, and the alias, now per member (spec 1.8, DR-14).   bursts, idle gaps of 150 to 300
               next frame is held for nothing.                                                     cycles)
DR-11 high     Lane 1 hits on the slow member keep its  A frame's limit is fixed when it enters    review (hits on lane 1 against
               shared time ahead of now. A lane 0 frame the queue, and only departures of its own  held frames of lane 0)
               on the fast member never becomes         lane raise it later, so the wait is
               eligible, and lane 0 stops once its      bounded at about 35 cycles (spec 1.9).
               queue fills.
DR-12 high     Under back-pressure a word is stamped    A departure is a completed transfer at     deskew (departure counted at the
               when it enters the skid buffer, 92       dec{n}, counted in Gray code for the core, port transfer), review (CE-5)
               cycles before it transfers, and a later  and the in-flight records cover the
               frame on a fast member overtakes it.     release buffer, the FIFO and the output
                                                        stage (spec 1.10).
DR-13 high     rst_core_n alone clears the read pointer A reset of either domain stops both sides  reset_mid (idle reset with
               of an idle ingress FIFO but not the      of every FIFO and opens both gates, and    pointers at 5), reset_min
               write pointer behind a closed port gate, each side clears after the far side has
               so five old descriptors are decided      stopped (spec 3.1).
               again.
DR-14 high     Age flags shared by a row stay set by    Each member's time has its own two age     review (age flags of each member's
               hits on one member and keep another      flags, and a new stamp replaces an expired deskew time), deskew (idle gaps of
               member's old time live until it aliases, time (spec 1.8).                           150 to 300 cycles)
               so a frame overtakes.
DR-15 high     The deskew time base stops when the      One cycle count on an ungated branch       deskew (lone held frame, lane 1
               credit unit's gate closes, or splits     serves both lanes and the credit unit, and idle while lane 0 writes the time)
               when each lane counts under its own      the credit gate stays open while an age
               gate, so a frame waits forever or        flag is set (spec 1.8, 4).
               overtakes.
===== ======== ======================================== ========================================== ==================================


The counterexamples CE-1 to CE-6 of the protocol models (spec 9.3) are
testbench scenarios of the review run, at offsets 0 and 31. The testbench runs
workload, rows64, exchange, deskew, credit, axi, reset_mid, reset_min (two
seeds), review and vectors all pass on the retimed RTL. DR-7's store is fixed.
Over 64 rows the release queue, not the store, limits the rate, which misses
the requirement's 2000 over many seeds (spec 8.7 and 8.8). The 64-row run is
judged exactly at 2000, so it also catches the 16-slot pending buffer of DR-7
(about 1500).


1.1 Clock-tree trunks
---------------------

The findings below come from a review of the trunk-tree change of spec 4.1 against
the requirements.

===== ======== ======================================== ========================================== ==================================
Id    Severity Failing case                             Fix                                        Covered by
===== ======== ======================================== ========================================== ==================================
DR-16 high     A lane pipeline register clocked         Each leaf gate's CLK pin is reached        make target-clocks (clk_core
               straight from the lane subtree feeds a   earlier than the registers beside it by    skew), sign-off slack check (hold
               release-queue entry behind an ICGx3 leaf the gate's own delay, as a sink offset in  at the fast corner)
               gate with 16 registers, which is clocked the tree builder or by hanging the leaf
               45.7 ps later (run P10). The skew budget gates one tree level higher. The offset
               counts only the spread of leaf gate      between direct and gated registers becomes
               delays (15 ps), so the pair reaches 10 + a row of the skew budget (spec 4.2).
               30 + 45.7 + 15, about 101 ps against 80
               ps, and the balance of subtree means
               does not remove it.
DR-17 high     The trunk shortens only the first stage. Open, because no step of the change brings make target-clocks (insertion on
               With the other stages of run P10         distribution to 150 ps or the leaf stage   the routed database)
               (distribution up to 190 ps, leaf gate up to 45 ps (spec 4.2). Until a tree that
               to 51 ps) the latest clk_core register   does is shown, the tree stage fails at
               is at 50 + 39 + 190 + 51 = 330 ps before more than 290 ps on the latest clk_core
               routing. The 20.6 ps from estimate to    register.
               extracted of run P9 takes it to 350.6
               ps, over the 350 ps limit with none of
               the 60 ps left for repair.
DR-18 medium   A configuration register (clk_cfg) feeds clk_cfg's chain is sized against the       sign-off slack check (hold between
               a lane register at the common edge.      clk_core registers that start or end 2:1   clk_cfg and clk_core at the slow
               clk_cfg is padded to the mean of all     paths, ends in a smaller buffer for the    and fast corners), make target-
               clk_core register pins in whole BUFx12   remainder, and is measured again after     clocks
               steps of about 20 ps, so it can lie 10   routing at SS and FF. Spec 4.2 gets a 2:1
               ps from that mean, and each clk_core     row that limits the difference of those
               subtree 10 ps more after its own         means to 10 ps.
               rounding. The trees share no cell in the
               block, so the 5% derate acts on about
               300 ps of each, and extraction moves the
               wire-heavy clk_core distribution (20.6
               ps in run P9) but hardly the clk_cfg
               chain. About 80 ps of hold is then
               needed at SS on short paths, and the 2:1
               margin has no budget (spec 2.2).
===== ======== ======================================== ========================================== ==================================

1.2 Balanced tree
-----------------

The findings below come from a review of the tree of spec 4.1 with
latch-aware gate cloning, child balancing, own macro clock buffers and leaf
padding (trial T7) against the requirements, made on the plan as first
written with the root gates set beside the clock pin.

===== ======== ======================================== ========================================== ==================================
Id    Severity Failing case                             Fix                                        Covered by
===== ======== ======================================== ========================================== ==================================
DR-19 high     The last step leaves each register up to Derive the window from the limit: 80 ps    make target-clocks (skew at SS
               60 ps before its clock's latest at       less the measured routing error, the       with derates), sign-off skew on
               estimated parasitics. Spec 4.2 allows 55 derate on the uncommon path and a margin   extracted parasitics
               ps before routing (70 ps less 15 ps),    (about 35 ps). Estimate each clock net on
               and run P9 measured 20.6 ps from         the layers it routes on, and add a derate
               estimate to extracted with the same M5   row to 4.2.
               estimate, so 60 + 20.6 = 80.6 ps is over
               the 80 ps limit before derates, which
               4.2 has no row for.
DR-20 high     A credit copy's wclk pin is nearest to a Drive every macro clock pin from its own   equivalence of the post-tree
               pending-change entry behind a cloned     BUFx12, taken from the input net of the    netlist, make target-clocks (macro
               ICGx2. Put on that gate's net, the copy  leaf buffer of the nearest register on its pins reach their gate through
               is written only in cycles in which that  root gate, never from a leaf gate output,  buffers only, skew at macro pins)
               entry loads, and row updates are lost.   and count macro clock pins in the window.
               Where the last step pads a leaf buffer,
               the macro's own BUFx12 stays on the
               unpadded input net and runs early by
               that padding.
DR-21 medium   With the root gates at the south-edge    Budget each root gate's enable path in 4.2 sign-off slack check (clock-gating
               pin and CLK near 60 ps, their enables    with its route length, place the last OR   setup at SS, func)
               launch from lane and credit registers at stage beside the gate, and close the
               up to 290 ps, and the gating setup check gating check on a trial tree before the
               leaves about 615 ps for clock-to-Q, the  plan is fixed.
               OR of all enable terms and the route
               from each unit to the pin. Spec 4.2
               gives this path no budget.
DR-22 medium   Leaf gates are sized by register count   State the 60 ps limit in 4.1, build to a   clock-pin slew check at SS, TT and
               only, and spec 4.1 names no clock slew   target below it at SS with margin for      FF, func and shift, on the routed
               target. The box wire, a macro pin and    extraction, and pick each leaf gate from   layout
               the lower layers that leaf nets route on its load (pins and wire) instead of its
               (estimated as M5) are not counted, so    register count.
               slew at these pins is first read against
               the 60 ps limit at sign-off.
DR-23 low      A clone on the original's functional     Copy both enable pins to every clone,      scan shift simulation of every
               enable alone would stop its registers in buffer the enable and scan_en nets after   chain, sign-off clock-gating setup
               shift whenever that enable is low. The   cloning, and keep each lockup latch in its at SS, hold in shift at FF
               enable and scan_en drivers, sized for    launching flop's group.
               one gate, drive copies spread over up to
               145 um, and a lockup latch placed in
               another group than its launching flop no
               longer shares that flop's gate.
DR-24 low      clk_cfg has no root gate, so its whole   Estimate the clock power that runs at idle power analysis of the bench's idle
               tree runs at idle. Cloning the           for each tree in 4.2, and leave            run (idle-to-full ratio)
               configuration gates into copies of 8     configuration gates whole where their
               moves the wire that sat behind one gate  registers are close.
               ahead of the copies, and the root
               chains, the ungated branch's chain and
               padding on ungated leaf nets also run at
               idle. The plan has no estimate against
               the 15% idle target.
===== ======== ======================================== ========================================== ==================================

The status of each finding is as follows.

* DR-19: the window was narrowed to 45 ps, and clk_core's skew at the tree
  stage fell to 46.0 ps (trial T10). Routed and extracted in run P13 it
  reads 61.1 ps at SS and 59.9 ps at FF, and in run P18 57.0 ps at SS and
  53.6 ps at FF, inside the limit. Section 4.2 now gives the stages of the
  latest path on the routed layout with the SDC's 5% late derate on every
  cell and net delay of the clock path. The clock nets are still estimated
  on M5 alone, so the finding stays partly open.
* DR-20: the flow already searches only registers that the pin's own gate
  reaches through tree buffers, so a macro pin never lands behind a leaf
  gate. The padding step counts the read clock pins (rclk), whose own
  buffers are padded like any leaf driver, but not the write clock pins,
  which the timer does not list as register clock pins, so DR-20 stays open
  for wclk. The spec's wording was corrected. Sign-off's equiv check proves
  the final netlist, trees included, equal to the synthesised one, with
  each of the 20,096 registers' clocks and edges and the 1,022 macro inputs
  (runs P17 and P18). The swap stage counts every macro clock pin, write
  clocks included, since run P18, and ct0's write clock is clk_core's
  latest sink there (352.8 ps at SS).
* DR-21: the move of the root gates to the pin was dropped, because the tree
  build left them elsewhere. The gating checks are repaired with the rest,
  and the tree stage of T7 ends at +0.0 ps of setup with placement
  parasitics. No budget row exists yet.
* DR-22: the TT clock-pin slew check failed on 135 pins in run P11 and on
  one pin, a lockup latch's clock, on the routed T10 layout and in run P13
  (120.8 ps). The hold_shift stage now moves such a latch to a leaf net,
  and runs P15 to P18 pass the check at 53.7 ps. Section 4.1 now states the
  60 ps limit. Leaf gates are still picked by register count and not by
  their load, so the finding stays partly open.
* DR-23: every clone is connected to the original's CLK, ENA and SE nets,
  and the electrical repair after the tree buffers them (scan_en free). The
  hold_shift stage splits every scan_en net to at most 24 loads, and run
  P15 has no SE pin over the slew limit. Lockup latches hang on leaf nets
  since run P15, and the scan shift simulation passes on the routed
  netlists of runs P14 and P15.
* DR-24: the power check on the balanced tree reads 7.52% of the
  workload's standard-cell power at idle (5.028 of 66.897 mW at TT, run
  P18), inside the 15% target, with every clock running at idle.

The earlier findings stand as follows. DR-16 is addressed in method: the
child balancing under each root gate and the padding window bound the
offset between registers on tree buffers and registers behind leaf gates,
though the window itself is open under DR-19. DR-17 is not fixed: T7's
latest clk_core register is at 358.5 ps at the tree stage and 377.9 ps
routed (T10). DR-18 is not
fixed: clk_cfg is still delayed to the mean over all clk_core registers in
whole BUFx12 steps.


1.3 ECO on the routed layout
----------------------------

The findings below come from a review of the root delay of spec 4.1 and
the ECO stage of spec 8.12 against the requirements, made on the plan
before run P17's figures were known.

===== ======== ======================================== ========================================== ==================================
Id    Severity Failing case                             Fix                                        Covered by
===== ======== ======================================== ========================================== ==================================
DR-25 high     Slowing clk_cfg's root by 11.7 ps or     Time hold after each step and refuse a     sign-off hold at TT and FF in both
               more at SS moves every clk_core to       step that makes a hold path negative;      modes, worst clk_core to clk_cfg
               clk_cfg hold path by several ps at FF,   judge the swap stage's hold against the    hold before and after
               and no hold repair follows the ECO.      figure from before the ECO.
DR-26 medium   The stop rule can be infeasible: with    Stop at the best allowed state, report     per-step lines of the stage,
               clk_core's latest at 367.8 ps, a tree    the shift skew and keep the miss on the    target-clocks shift skew
               whose own skew exceeds 54.2 ps cannot    pending list; measure with the sign-off
               meet 76 ps below 346 ps, and the chain   derates.
               can run out or step too coarsely.
DR-27 medium   The far loads of a split net gain a      Time setup through each split and undo or  sign-off setup at SS, worst slack
               BUFx4f stage, possibly on a critical     resize a split that fails.                 through each split net
               path.
DR-28 medium   Where the driver's own pin is over the   Cluster the loads by place and count, size sign-off slew at every corner on
               limit, every load goes behind one        each buffer to its load, and undo a split  every pin of each split net
               buffer, which may then carry the same    that leaves a pin over.
               violation.
DR-29 high     A rerouted wire can short a detached     Keep new wires inside the windows, check   sign-off DRC and LVS, the stage's
               wire, which the router cannot see, and   the whole die for shorts after the wires   own overlap check
               the restarts have no bound.              are attached again, bound the restarts.
DR-30 medium   A top level that balanced clk_cfg to     Write the views from the ECO's database,   hand-off views from the final
               its mean register arrival would move     read the SDC again after the ECO, and      database, integration notes
               its pin off clk_core's, which the 2:1    state pin alignment and each insertion
               paths need.                              delay in the integration notes.
DR-31 low      An RVT root buffer drives more weakly,   Measure clock-pin slew on the final        sign-off clock-pin slew at TT,
               and the lifted rule lets new wires sit   database at every corner and mode.         target-clocks slew
               beside clock wires at minimum spacing.
===== ======== ======================================== ========================================== ==================================

The status of each finding is as follows.

* DR-25: the root step refuses a step that takes the worst hold slack,
  with scan_en free, below the lesser of zero and its value before the
  stage. In run P17 that figure stayed at +2.5 ps through the three steps.
  Sign-off reads hold at +1.2 ps at FF in both modes in run P17 and +1.4
  ps in run P18, on paths of clk_core alone. The worst clk_core to clk_cfg
  hold path at FF, read on its own with the final SPEF, had 55.4 ps in run
  P15, before the stage, 50.8 ps in run P17 and 47.3 ps in run P18, whose
  swap stage moved clk_core's gated branches earlier; clk_cfg to clk_core
  hold had 31.9, 35.9 and 39.3 ps.
* DR-26: the stage stops at the last allowed step and logs each step. In
  run P17 clk_port's second step was refused at 350.3 ps, and the shift
  clock reads 78.0 ps at SS and 77.0 ps at FF (target-clocks), inside the
  limit. The session reads the func SDC, derates included. A tree that
  cannot meet the target would leave its figure in the stage log only, so
  the finding stays partly open.
* DR-27: run P17's routed setup before the swap stage read -67.5 ps, as in
  run P15, so no split set the worst path, and setup after the swap reads
  +6.6 ps at SS. Read through each of the 14 split nets and new buffer
  nets on run P18's final database, the worst setup slack at SS is +122.9
  ps (net27130 and its buffer's net) and the worst hold slack +71.1 ps.
* DR-28: in run P17 the one such net (net27653) and the four two-load nets
  at the east edge left no pin over the limit at the swap stage, and
  sign-off reads no pin over at any corner (worst 317.7 ps at SS). On run
  P18's final database the worst load pin of the split nets reads 172.7
  ps, on a two-load net at the east edge. Loads are not yet clustered by
  count, so a net with more loads could carry its violation behind one
  buffer, and the finding stays partly open.
* DR-29: the stage checks every detached net whose pins and guides come
  within 10 um of a rerouted wire shape by shape (14,194 nets, no overlap
  in run P17), a check that failed on a copy with a rerouted net also
  detached, and the restarts are bounded at four. Sign-off reads no short
  in routing or LVS on run P17. Wires of detached nets that stray beyond
  their own pins and guides are not checked by the stage.
* DR-30: the swap, final and view stages read the SDC again on the ECO's
  database, the views are written from the final database, and the
  integration notes (section 1.1) state that clk_cfg's pin is balanced to
  clk_core's. Section 4 of the notes now states the pin-to-pin skew that
  shift allows, from the worst hold path between trees in shift at FF
  (41.8 ps in run P18).
* DR-31: sign-off reads 53.7 ps of clock-pin slew at TT in both modes, as
  in run P15, and target-clocks reads at most 139.0 ps on the tree at FF
  and 135.1 ps at SS, which the SDC does not limit. The clock nets' rule
  is set again after the ECO's route.


1.4 Clock trunk stage
---------------------

The findings below come from a review of the clock trunk stage of spec 4.1
and 8.12 against the requirements, made on the changed plan with the
figures of the stage alone on run P17's ECO database, before the swap.

===== ======== ======================================== ========================================== ==================================
Id    Severity Failing case                             Fix                                        Covered by
===== ======== ======================================== ========================================== ==================================
DR-32 high     The stage moves clk_core alone after the Give the trunks their layers in the global sign-off setup and hold at every
               last hold repair and the ECO stage's     route of the route stage, or read both     corner in both modes, worst
               root step. Its mean register arrival     directions of the 2:1 paths at SS and FF   clk_core to clk_cfg paths read on
               falls by 13.7 ps (324.6 to 310.9 ps at   after the stage and after the swap.        their own
               SS on run P17's ECO database) while
               clk_cfg's moves by 1 ps, so clk_core to
               clk_cfg hold and clk_cfg to clk_core
               setup each lose about that much, and no
               later step gives it back.
DR-33 high     In shift one clock reaches every tree,   Judge hold in shift too once the stage has sign-off hold in shift at TT and
               and the stage moves clk_core by about 14 run, at FF and TT, and repair within the   FF, worst hold between trees in
               ps against clk_cfg and clk_port after    hold-cell budget where it goes negative.   shift at FF, scan-sim
               the shift hold repair, whose 25 ps of
               extra margin was meant for routing. The
               swap stage judges hold with the func SDC
               and scan_en free only.
DR-34 high     The tree is sized for sign-off's         Read the slew at every pin of the trees at sign-off clock-pin slew at TT,
               clock-pin limit of 60 ps at TT, and a    every corner and mode on the final layout, target-clocks tree slew at SS and
               tree that just meets it at TT is over it the trunks' loads named.                   FF
               at SS. The M7 trunk changes the slew at
               every root gate's clock pin, and the
               plan gives no figure for those pins.
DR-35 medium   The insertion limit is not shown met     Measure insertion, skew and mean arrival   target-clocks on the final layout
               with the stage and the swap together.    of every clock after the swap stage, in
               The stage alone leaves clk_core at 352.2 both modes.
               ps, and the swap acts only on sinks
               later than 346 ps, so the two gains need
               not add.
DR-36 medium   A net that an earlier attempt put on the Stop when the reroute list names a clock   the stage's guard (FLW-0782), the
               reroute list is routed with the          net, and log every rerouted net.           stage log
               session's layer ranges, so a clock net
               there would move to M6 and M7 and lose
               its rule with nothing to measure it.
DR-37 medium   A violation that the router leaves on a  Bound the restarts, report antennas on the sign-off drc, routing and lvs, the
               trunk has no stated outcome, the stage   rerouted nets, and leave the trunks'       stage's antenna report,
               can add no antenna diode on the long M7  spacing to sign-off's DRC.                 ECO_ATTEMPTS
               runs, and its restarts need a bound.
DR-38 medium   The port budgets count from the mean     Take the arrivals from the final database  sign-off ports, rebuilt views,
               register arrival, which the stage moves  for the views, and state each clock's      integration notes
               after the tree stage. Views or budgets   final mean, earliest and latest arrival in
               taken from an earlier database would     the integration notes.
               time the ports against a tree that no
               longer exists.
DR-39 low      The first figures come from a stored ECO Run the stages with make from a clean      run P21, its record
               database, not from make in a clean       checkout and record memory and each
               checkout, and give no peak memory,       trunk's wire by layer.
               against trial E1's 39 GB.
===== ======== ======================================== ========================================== ==================================

The status of each finding is as follows, with figures from run P21's
final layout (record 'Run P21, clock trunks on M6 and M7').

* DR-32: on run P21's final layout, read on their own with the final
  SPEF, the worst clk_core to clk_cfg hold path has 35.0 ps at FF (47.3 ps
  in run P18), clk_cfg to clk_core hold 52.1 ps (39.3 ps) and clk_cfg to
  clk_core setup +32.7 ps at SS (+44.8 ps). Sign-off reads setup at +5.4 ps
  and hold at +1.4 ps at FF and +5.9 ps at TT in both modes, on paths of
  clk_core alone. The layers are still set after the routed layout and its
  hold repair, not in the route stage's global route, which would need the
  route and ECO stages again, so the finding stays partly open.
* DR-33: sign-off reads hold in shift at +1.4 ps at FF and +5.9 ps at TT.
  The worst hold between trees in shift at FF, read on its own, is 40.6 ps
  (clk_core to clk_port; clk_port to clk_core 45.5 ps), against 41.8 ps
  in run P18, and the integration notes keep the 40 ps pin-to-pin skew that
  shift allows. The swap stage now ends with a step
  that reads hold again with the shift SDC at SS and FF, overall and between
  trees, and stops the chain where either is negative (FLW-0783, spec
  8.11). On run P22's swap database it reads 1.4 ps at FF and 34.1 ps
  between trees at FF, and with early data cell delays halved it stopped
  as it must. The step judges and does not repair, and TT is left to the
  sign-off, so the finding stays partly open.
* DR-34: sign-off reads 53.7 ps of clock-pin slew at TT in both modes, as
  before, and target-clocks reads at most 135.1 ps on the trees at SS and
  139.0 ps at FF, on clk_port's leaves, which the SDC does not limit. At
  lane 0's and the credit unit's root gates the slew at SS falls from
  107.1 and 114.5 ps to 72.5 and 77.4 ps. The trees are still sized at TT.
* DR-35: target-clocks on run P21's final layout reads clk_core from 281.3
  to 341.8 ps at SS in func and shift, clk_cfg 337.5 ps and clk_port
  338.9 ps at their latest, all within 350 ps, and every skew within 80 ps.
* DR-36: the stage stops with FLW-0782 when its reroute file names a net of
  signal type CLOCK, which is what the global router counts as a clock net,
  and the stage log lists every rerouted net. The guard was seen to fail on
  such a file. At commit afbb1f9, which run P21 ran, it tested a pin
  property that tree pins do not carry; run P21 had no reroute file.
* DR-37: the restarts are bounded at four (ECO_ATTEMPTS), the router left
  no violation in run P21, and the shared route step's antenna report
  found no net or pin over the rule there. Sign-off reads DRC, routing and
  LVS clean; its antenna check does not apply to the kit.
* DR-38: the views are written from the final database, and the SDC is read
  again at every stage after the tree. The integration notes give each
  clock's mean arrival at each corner (section 1.1) and the earliest and
  latest at SS (section 7) from run P21, and sign-off's port-skew checks
  pass.
* DR-39: run P21 is ``make signoff`` in a clean clone of commit afbb1f9 on run
  P17's ECO database, and its clock trunk database equals the one of the
  stage run by hand byte for byte. The stage peaked at 25.9 GB, and its
  report gives each trunk's wire by layer (clk_core 107.7 um on M7 and
  30.0 um on M6, 2.5 um below M6). Run R3 ran the ECO stage again with
  ``make`` from run P15's routed database and wrote run P17's ECO database
  and run P21's final database byte for byte. Run P22, ``make signoff`` of
  commit 627afd0 from an empty build, ran every stage again, the route
  stage included, and read every figure of run P21.


1.5 Spare cells and clock trunks in the route stage
---------------------------------------------------

The findings below come from a review of the changed plan for release 1.6
against the requirements: the spare-cell clusters of spec 6.5, the trunks
routed in the route stage (spec 4.1) in place of the clock trunk stage,
the ECO stage's slew margin (spec 8.12) and the macro grid and the split of
the static drop (spec 7). The reviewer had the requirements and those
sections only.

===== ======== ======================================== ========================================== ==================================
Id    Severity Failing case                             Fix                                        Covered by
===== ======== ======================================== ========================================== ==================================
DR-40 high     A DRT-1231 pin or a violation on a net   The ECO stage refuses to reroute a trunk   the ECO stage's trunk check and
               without guides puts that net on the      (FLW-0785) and checks the trunks' wires by its report eco_trunks.txt
               ECO's reroute list. A trunk there would  layer at its end (FLW-0780).
               be routed over M4 to M7 without its
               rule, and with the clock trunk stage
               gone nothing would check it again.
DR-41 high     Nothing shows the block within its new   Each macro's own grid was counted on the   sign-off ir, target-ir
               1.5% share of the drop: runs P10 and P22 pdn database: four M5 straps and 12
               read 1.77% and 1.9986%, and four straps  stacks of each net on every macro. The
               per net hold only if the first strap     drop is measured by the sign-off and held
               lies within 0.68 um of the macro edge.   to 1.5% by target-ir.
DR-42 medium   The two-pass global route can leave a    The route stage puts the first pass's      the route stage log (guide layers
               trunk without guides, and a check of     guides back if the second pass dropped     of each trunk), route_trunks.txt
               wire on other layers passes a trunk      them, and the trunk check fails a trunk
               with no wire at all.                     without a wire.
DR-43 medium   The hold_shift and grt stages estimate   None in those stages: held out of a global sign-off hold in both modes at FF
               the trunks over M4 to M7 with the clock  route, a net gets no estimated wire. The   and TT, swap_shift step
               wire of M5, while the routed trunk on M6 swap stage's last step reads hold in shift
               and M7 moves lane 0's registers about    again on the extracted layout.
               14.5 ps earlier at SS, which the 25 ps
               shift margin was not calibrated for.
DR-44 medium   Lane 0's root gate reads 72.5 ps of      None: sign-off's clock-pin limit is 60 ps  sign-off clocks, target-clocks
               clock slew at SS, and the plan gives no  at TT, and the SDC sets no clock-path
               figure for clk_port's longer trunk.      limit. target-clocks reads every tree pin
                                                        at SS and FF with the trunks' loads named.
DR-45 medium   One TIELOx1 drives 46 pins of its        None needed: TIELOx1 has no capacitance or sign-off electrical
               cluster, and its net is dont_touch, so   fanout limit in the kit's Liberty, and the
               a fanout limit below 46 could not be     SDC sets no fanout limit.
               repaired.
DR-46 medium   The 128 spare flops have their clocks    The chains stage, the scan checks and the  early sign-off 'constrained' (CI),
               tied low and sit on no chain, against    flow's endpoint check leave out spare_*    floorplan check, scan-sim
               full scan and the check of unclocked     by name with their reason. An ECO that
               registers.                               uses one joins it to scan_en and a chain.
DR-47 low      The requirements ask for a change as a   None: the spares serve later changes made  floorplan check (spare_clusters)
               script on the frozen database, and the   as such scripts, and they are counted
               spares serve no function of their own.   apart from the design's cells.
DR-48 low      The reach check could pass on a          The check reads placed cells only, and a   floorplan check on chains.odb (CI)
               database whose unit cells are not yet    unit with no placed cell fails.
               placed.
DR-49 low      The 35% margin leaves 10 ps at the worst The ECO stage keeps its split and route    the ECO stage's count of pins over
               ratio seen (208 ps x 1.49 = 310 ps), and for any pin left over the limit, and the   the limit
               scan_en nets may escape the repair.      last repair of the grt stage runs with
                                                        scan_en free.
===== ======== ======================================== ========================================== ==================================

The status of each finding is as follows. The flow that these findings
review is not the project's flow: run P23 stopped in its grt stage, and
with the spare clusters moved its hold_shift stage ended in congestion
(GRT-0116), so the project's stage scripts are those of release 1.5, with
the clock trunk stage, no spare cells, no macro grid and no slew margin for
the ECO stage.

* DR-40, DR-42, DR-43, DR-46, DR-47, DR-48 and DR-49 concern the spare
  cells, the trunks routed in the route stage and the ECO stage's slew
  margin, which the flow does not have. They stay open for a flow that
  brings those back; what was run of them is in the record of run P23.
* DR-41: open. target-ir holds sign-off's drop against the block's 1.5%
  share, and in run P26 it read 1.9986% on VSS, at ct0's read clock
  buffer (1.7294% on VDD, at xt0a), from the sign-off's report and failed.
  The macro grid that the finding reviewed is not in the flow.
* DR-44: open. The clock trunk stage routes the trunks on M6 and M7, and
  sign-off's clock check reads 53.7 ps at most at TT (runs P22 and P26); no figure
  at SS is set for the trunks.
* DR-45: closed by the kit's Liberty, which gives TIELOx1 no limit; the
  flow has no spare tie cells.


2 Budgets
=========

The review found the budgets below to close as planned. The specification
derives each of them again, and the figures differ where the design moved.
All are estimates until the placed and routed runs confirm them. The first
synthesis mapped 97,917 cells, above the estimate and close to the ceiling of
100,000 cells, and its placement missed clk_core by 696 ps before the RTL was
retimed (run record Run P1, first synthesis and placement, spec 6.2 and 8).

=========================== ================================= ===================================== =======
Budget                      Review                            Specification                         Section
=========================== ================================= ===================================== =======
LOOK stage                  about 130 ps of slack in RVT      about 230 ps, with the age test and   8.1
                                                              member mux moved to CORR and PICK
one-cycle credit row write  about 70 ps before skew           about 80 ps by hand, 0 to 80 ps       8.2
                                                              before wires when mapped, open
latency                     9 of 13 core cycles               11 of 13, 9 for a hit that passes the 8.3
                                                              queue
CDC FIFO depth              8 entries cover the pointer loop  a loop of 6 entries, 7.3 port cycles  8.4
                                                              from the pin, against 8
registered port budgets     close                             551 ps or more inside the block, 671  8.5
                                                              ps on dec{n}_ready
outline                     about 150 x 150 um                167.4 um square at 53.0% from the     6.2
                                                              first synthesis (run P1)
macro pin routing           210 pins on a 33.6 um edge        pins face the logic, R0 or MY         6.3
macro input hold            about a quarter of the hold-cell  about a quarter of it, on the area of 8.9
                            budget                            run P1
=========================== ================================= ===================================== =======
