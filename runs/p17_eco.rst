.. ===========================================================================
.. p17_eco.rst : run P17, ECO on the routed layout
.. ===========================================================================

=================================
Run P17, ECO on the routed layout
=================================

1 Causes on run P15's layout
============================

Run P16 signed run P15's layout off as SIGNOFF OPEN, with only the
electrical group open, and the target scripts missed the shift clock's skew
and clk_core's insertion delay.

* Slew. All 13 pins over the limit at SS sit on one net, net23606, whose
  BUFx5 drives 41 AO32 inputs over a box of 27 x 56 um. The global route
  read its worst pin at 227.8 ps with the LVT driver, and the routed wire
  at 339.9 ps before the swap stage and 328.7 ps after it had taken the
  driver to SLVT. Before the swap, 34 pins on 7 nets were over the limit.
  The loads are already RVT, the cells with the least input capacitance,
  so only a new buffer helps, and that needs new wires.
* Shift skew. In shift the three trees carry one clock. Its earliest
  register is clk_cfg's (280.1 ps at SS) and its latest clk_core's (367.8
  ps), while clk_port's earliest is 283.6 ps. clk_cfg has a chain of five
  SLVT BUFx12 between its pin and its tree, and clk_port one SLVT BUFx16f.

The paths between the trees were read on the same layout before the change.
The worst clk_core to clk_cfg hold path had 55.4 ps at FF, clk_cfg to
clk_core setup 25.7 ps at SS (into xt_a's read enable), and in shift the
paths between clk_core and clk_port 40.3 ps of hold at FF. Port budgets
count from the mean register arrival of their clock, so a delay of a whole
tree leaves them as they are.

2 Change
========

The ECO stage (flow/eco.tcl, specification sections 4.1 and 8.12) now runs
between the route and swap stages and reads the routed layout with its
extracted parasitics.

* The root chains of clk_cfg and clk_port are taken to a slower threshold
  voltage one step at a time from the pin, until each tree's earliest
  register is within 76 ps of the latest register of any tree at SS. A step
  that takes the tree's latest register past 346 ps, or the worst hold
  slack below the lesser of zero and its value before the stage, is
  refused.
* Each net with a pin over the slew limit puts the loads nearer to those
  pins than to the driver behind a new BUFx4f at their centre.
* Only the split nets are rerouted. The wires of nets clear of the split
  nets' windows are detached for the detailed route, the clock nets' rule
  is lifted for it, and the route stops after 12 iterations. A pin without
  an access point, or a violation on a net without guides, puts that net on
  a reroute list for the next attempt, up to four attempts.
* Once the wires are back, each rerouted wire is checked shape by shape
  against the detached nets near it.

3 Trials
========

The detailed route of the stage was tried on copies of run P15's routed
database at eight threads before the stage was settled.

===== ============================================ ==============================
Trial Route                                        Result
===== ============================================ ==============================
E1    every other wire in place, no other guides   39.8 GB at 30% of the first
                                                   pass, stopped
E2    wires clear of the windows detached          28.9 GB at 30%, then DRT-1231
                                                   on a scan flop's SE pin
E3    as E2, second route in the same session      328 violations through eight
                                                   iterations, stopped
E4    as E3 with the SE net rerouted, two          78 violations, 39 of 44 on
      iterations, to read the report               clock nets against rails
===== ============================================ ==============================

In E4 the violations lay between the routed clock nets and the rails or
their neighbours, at the double spacing of the clock nets' non-default
rule, and the router could not reroute those nets since they had no
guides. The pin without an access point in E2 belonged to a scan_en net
near a window, not beside a new buffer, so a site of padding around the
new buffers did not remove it.

The overlap check was run alone on run P15's routed database with
net23606 as the rerouted net and every net clear of its window as
detached, and again with net23606 itself added as detached, which must
fail:

::

    eco: 4840 detached nets within 10.0 um of a rerouted wire held against it shape by shape, 0 overlaps
    eco: 4841 detached nets within 10.0 um of a rerouted wire held against it shape by shape, 2358 overlaps
    [ERROR FLW-0772] rerouted wires overlap detached ones: net23606 and net23606 on M1, ...

4 Run
=====

Run P17 took run P15's routed database through the ECO stage and the later
stages at eight threads in a scratch folder, with the scripts of commit
52b5b49. The first two attempts ran with ``make eco``. The second route
fell to 2 violations by its 5th iteration, held there to the 18th, and then
grew to 589 by the 57th, so it was stopped, and the iteration limit of 12
was set. The third and fourth attempts were started by hand with the
reroute list that the stage had written, since ``make eco`` empties it.
The third stopped on its own bug, a report name whose escaped brackets
were read as a Tcl list (FLW-773), which commit 52b5b49 mends. Its two
violations were put on the list as the stage now does.

======= ================================================ ================
Attempt Rerouted nets and result                         Time
======= ================================================ ================
1       14; DRT-1231 on the SE pin of a release-queue     16 min
        flop, whose scan_en net goes on the list
2       15; 301, 20, 5, 3, 3, 2 violations, then 589      50 min, stopped
        at the 57th iteration
3       15, 12 iterations; 2 violations left, an EOL      29 min
        keep-out between u_credit.ctu_rdata[11] and
        [12] on M4 and a short of net22989 with the
        new eco_slew_net_0 on M2
4       18; 304, 19, 4, 1, 1, 0 violations                27 min
======= ================================================ ================

The fourth attempt kept the wires of 32,273 nets near the windows and
detached those of 102,399. Its detailed route took 13.7 minutes at a peak
of 32.8 GB, and the overlap check held 14,194 detached nets against the
rerouted wires with no overlap. The swap, final, GDS and view stages then
ran with ``make``. The views and ``make signoff`` ran in a clean clone of
commit 9bb1d18, into which the databases were copied.

::

    eco: shift skew before 87.7 ps at SS (latest 367.8 ps on clk_core), worst hold 2.5 ps
    eco: clk_cfg clk_cfg_balance_429739 from BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L: earliest 280.1 to 285.5 ps, latest 322.3 to 327.7 ps
    eco: clk_cfg clk_cfg_balance_429739 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R: earliest 285.5 to 295.7 ps, latest 327.7 to 337.9 ps
    eco: clk_port clk_port_trunk29703 from BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L: earliest 283.6 to 289.9 ps, latest 333.7 to 339.8 ps
    eco: clk_port clk_port_trunk29703 to BUFx16f_ASAP7_75t_R refused, latest register at 350.3 ps
    eco: shift skew after 77.9 ps at SS, worst hold 2.5 ps
    eco: 34 pins over the slew limit before, worst 351.9
    eco: net23606 (41 loads, 15 over the limit): 21 loads behind eco_slew_buf_4 at 72.923 88.707
    eco: net27130 (40 loads, 9 over the limit): 21 loads behind eco_slew_buf_5 at 26.958 82.446
    eco: net27653 (13 loads, 2 over the limit): 13 loads behind eco_slew_buf_6 at 166.295 51.746
    eco: 0 violations left by the router, 0 on nets without guides
    eco: 14194 detached nets within 10.0 um of a rerouted wire held against it shape by shape, 0 overlaps

Four two-load nets at the east edge, whose drivers were over the limit,
got a buffer each beside their far load. The buffer of net27653 was
legalized 20 um west of its loads' centre, where the rows had room.

5 Stage figures
===============

The table compares the stage figures with run P15's, with extracted
parasitics after the route.

============================ ================ ================ =============
Figure                       Run P15          Run P17          Source
============================ ================ ================ =============
slew pins before the swap    34 on 7 nets     0                swap stage
routed setup WNS             -67.5 ps         -67.5 ps         swap stage
swap cells to SLVT           1,271 (7 for     1,264            swap stage
                             slew)
setup after swap             +6.5 ps          +6.6 ps          swap stage
hold after swap (scan_en     +1.2 ps          +1.2 ps          swap stage
free)
shift skew SS / FF           87.7 / 81.5 ps   78.0 / 77.0 ps   target-clocks
clk_cfg earliest, latest SS  280.1, 322.3 ps  295.7, 337.9 ps  target-clocks
clk_port earliest, latest SS 283.6, 333.7 ps  289.9, 339.9 ps  target-clocks
clk_core latest SS           367.8 ps         367.9 ps         target-clocks
design area                  21,753 um2       21,754 um2       stage log
============================ ================ ================ =============

6 Sign-off
==========

``make signoff`` of commit 9bb1d18 in the clean clone rebuilt the views,
which equal the committed ones, and signed the layout off:

::

    SIGNOFF PASS tacora_trk: 30 passed; not applicable: frozen, antenna, levels, record

The table compares the figures with run P15's.

============================== =========================== ==========================
Figure                         Run P15                     Run P17
============================== =========================== ==========================
verdict                        SIGNOFF OPEN (run P16)      SIGNOFF PASS
setup, worst over modes        +6.5 ps                     +6.6 ps (func SS)
hold, worst over modes         +1.2 ps (FF)                +1.2 ps (FF, func and
                                                           shift)
clock-pin slew at TT           53.7 ps                     53.7 ps
data-pin slew at SS            13 B2 pins, up to 328.7 ps  none over, worst 317.7 ps
data-pin slew at TT and FF     none over                   none over, worst 291.6
                                                           and 298.5 ps
router violations, opens,      0, 0, 0                     0, 0, 0
shorts
LVS                            clean                       clean
static IR drop VSS / VDD       1.9986% / 1.73%             1.9986% / 1.7293%
power at TT                    90.42 mW                    90.42 mW
clk_core insertion (SS)        367.8 ps                    367.9 ps
shift skew SS / FF             87.7 / 81.5 ps              78.0 / 77.0 ps
hold-repair cells              5.66%                       5.66% (1,111.8 um2)
SLVT share                     6.79%                       6.78% (9,126 of 134,512)
mutants caught                 29 of 30, 18 of 20          29 of 30, 18 of 20
idle to workload power         7.52%                       7.51%
============================== =========================== ==========================

``make signoff`` itself ended with exit status 2, because target-clocks
fails on clk_core's insertion delay (367.9 ps at SS), the one listed miss.
target-hold, target-slvt, target-outline, target-flat, target-power and the
scan shift simulation passed.

The worst hold path (lane 1's corr_sample_q to the credit unit's ptime_q
SI pin) lies on clk_core alone, so the root delays did not set it. The
worst data pin at SS is now a hold buffer's input at 317.7 ps.

7 Not done
==========

The stage measures the shift skew at SS only, where it is widest, and took
the clk_cfg root two steps, 3.9 ps past its floor, because each step moves
a BUFx12 by 5 to 10 ps. The worst clk_core to clk_cfg hold path was not
read again after the ECO; the sign-off's hold check covers it with the
rest. The slack through each split net was not recorded, and the buffer of
net27653 sits 20 um from its loads. The ECO was not run from a clean
checkout end to end with ``make``: its third and fourth attempts were
started by hand with the stage's own reroute list. The restart on
violations left on nets without guides stopped on a parse bug in the third
attempt and was not needed in the fourth, so it has not yet run through to
a restart. clk_core's insertion delay was not worked on.
