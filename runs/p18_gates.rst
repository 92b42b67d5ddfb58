.. ===========================================================================
.. p18_gates.rst : run P18, clock gates on the late branches
.. ===========================================================================

==========================================
Run P18, clock gates on the late branches
==========================================

1 Cause on run P17's layout
===========================

Run P17 signed the block off and missed only clk_core's insertion delay,
367.9 ps at SS against 350 ps. Its latest register, lane 0's corr[30], sits
in the north-west corner behind a leaf gate. Its clock path was read by
hand on run P17's final database with the func SDC, the slow corner alone
and the final SPEF, pin by pin (late arrivals, derates in):

======================================== ========== ==========
Pin                                      Arrival ps Stage ps
======================================== ========== ==========
clk_core_trunk29701/A (port net)         21.7
clk_core_trunk29701/Y (BUFx16f SLVT)     47.3       25.6 cell
lane 0 root gate CLK                     82.1       34.7 wire
lane 0 root gate GCLK (ICGx5 LVT)        125.8      43.7 cell
five tree levels (BUFx12, BUFx16f SLVT)  329.7      203.9
leaf gate GCLK (ICGx3 LVT)               366.5      36.8 cell
corr[30]/CLK                             367.9      1.4 wire
======================================== ========== ==========

Every buffer of the path is SLVT already. The two clock gates are LVT, the
threshold that the flops take, and together add 80.5 ps.

2 Trials
========

Both trials ran on copies of run P17's databases, with both corners loaded
and the final or ECO SPEF read for each.

===== ============================================== ====================================
Trial Change                                         Result
===== ============================================== ====================================
G1    all 3,322 LVT clock gates of the final         clk_core 291.2 to 351.3 ps (was
      database to SLVT                               305.8 to 367.9), hold +1.16 to
                                                     +1.63 ps, setup +6.6 to -2.0 ps
G2    the swap stage of commit e47444c on run        60 gates, latest flop or read
      P17's ECO database: gates on the clock path    clock 351.3 ps, then 1,305 cells
      of every register later than 346 ps only       to SLVT for setup; setup +5.4 ps,
                                                     hold +1.4 ps
===== ============================================== ====================================

With every gate of the late paths SLVT, the latest flop or read clock is
lane 1's xt1a read clock (g_lane[1].u_lane.u_xtable.u_xt_a.u_macro/rclk,
351.3 ps), which no LVT gate delays: its branch carries the two BUFx12
ahead of lane 1's root gate and two more below it that balanced lane 1 to
lane 0 at the tree stage. Lane 0's corr[30] follows at 350.8 ps with every
cell of its path SLVT, 33.8 ps in its root gate and 29.5 ps in its leaf
gate. A second round found no gate left on the late paths. A swap changes
no wire, so nothing else on these paths can be sped up without a new
route.

The trials counted the register clock pins that the timer lists, which
leave out the macros' write clocks. target-clocks counts every macro clock
pin, and the first sign-off of the layout (section 6) read clk_core's latest
sink at 352.8 ps on ct0's write clock:

======================================== ========== ==========
Pin                                      Arrival ps Stage ps
======================================== ========== ==========
credit unit root gate GCLK (ICGx5 SLVT)  122.0      36.9 cell
two balancing BUFx12, two tree levels    219.3      97.3
clkbuf_1_1__f_credit_clk_regs/Y          264.2      44.9 cell
ct0 write-clock BUFx12 A                 301.3      37.1 wire
ct0 write-clock BUFx12 Y                 348.6      47.3 cell
ct0 wclk                                 352.8      4.2 wire
======================================== ========== ==========

The macro's own buffer sits beside its pin at the north edge and takes the
input net of the credit unit's nearest leaf, 37.1 ps of wire away, so its
input slew is 133.7 ps and its own delay 47.3 ps. Commit 97b656c makes the
stage count the same sinks as target-clocks. On run P17's ECO database it
then reads 352.8 ps, finds no gate left on the write clock's path, takes the
same 60 gates and writes a swap database equal byte for byte to the one of
commit e47444c.

3 Change
========

Commit e47444c adds a first step to the swap stage (specification sections
4.1 and 8.11): every clock gate on the clock path of a clk_core register
later than 346 ps at SS takes its SLVT twin, round by round, and a round
that leaves hold worse than before the stage is undone. The setup swap
then sees the new clock arrivals.

4 Runs
======

======= ========== ============================================ =======================================
Run     Commit     Stages                                       Result
======= ========== ============================================ =======================================
R1      57770d5    ``make signoff`` in a clean clone on run      eco stage in three attempts without a
                   P15's databases up to route                  hand; eco.odb byte for byte run P17's;
                                                                stopped at the swap stage
R2      57770d5    ``make grt`` from an empty build in a clean   synthesis to hold byte for byte run
                   clone                                        P15's databases; see section 5
P18     e47444c    swap, final, GDS and views with ``make`` on   60 gates, 1,305 cells to SLVT
                   run P17's ECO database
P18     b6acaf9    ``make signoff`` in a clean clone, the        SIGNOFF PASS, 30 passed; target-clocks
                   databases copied in                          misses clk_core's insertion (352.8 ps)
P19     b45f8a9    ``make signoff`` in a clean clone on run      SIGNOFF FAIL on rebuilt alone: the
                   P18's databases, with the mended shift       three func models' groups of rst_core_n
                   models                                       in another order (section 7)
P20     1b9e98f  ``make signoff`` in a clean clone on run      see section 6
                   P18's databases, with each pin's timing
                   groups sorted
======= ========== ============================================ =======================================

A ``make signoff`` of commit 97b656c on the same databases was started and
stopped during its view stage, once the shift models' missing arcs had been
found (section 7); it gave no figure.

R1 ran the ECO stage's loop as ``make`` runs it: attempt 1 (16.5 min)
stopped on DRT-1231 at a release-queue flop's SE pin and put its scan_en
net on the reroute list; attempt 2 (26.4 min, 15 nets, 301, 20, 5, 3, 3 and
2 violations, 12 iterations) left 2 violations on three nets without
guides, which went on the list; attempt 3 (25.9 min, 18 nets, 304, 19, 4,
1, 1 and 0 violations) ended clean, with 14,194 detached nets held against
the rerouted wires and no overlap. The peak memory was 32.6 GB. Its
eco.odb equals run P17's byte for byte, so the third and fourth attempts
of run P17, started by hand, are what ``make eco`` does alone. Its later
stages would have repeated run P17 with the scripts of that commit, so the
run was stopped there.

5 Reproduction from an empty build
==================================

R2 ran ``make grt`` at eight threads in a clean clone with an empty build
folder, and each database was compared with the one of run P15 that every
later run, P18 included, starts from. synth, floorplan, pdn, scan, gpl,
chains, place, cts_tree, cts and hold are equal byte for byte. hold_shift
differs in 24 bytes of its binary file, while its log equals run P15's
line for line (timings aside) and the DEF written from each database is
the same, placement and connectivity included. grt differs in
92 bytes of its binary file; its log equals run P15's but for the global
router's run time, and both its DEF and its global-route guides, written
from each database, are the same. The bytes that differ were not traced.
Synthesis to grt took 99 minutes at eight threads on seven cores.

6 Sign-off
==========

``make signoff`` of commit 1b9e98f in a clean clone on run P18's
databases (run P20) rebuilt the views, which equal the committed ones, and
signed the layout off:

::

    SIGNOFF PASS tacora_trk: 30 passed; not applicable: frozen, antenna, levels, record

Runs P18 and P19 read the same figures on the same databases; P19's only
miss was the rebuilt check of section 7. The table compares them with run
P17's.

============================== =========================== ===========================
Figure                         Run P17                     Runs P18 to P20
============================== =========================== ===========================
verdict                        SIGNOFF PASS                SIGNOFF PASS (P18, P20)
setup, worst over modes        +6.6 ps (func SS)           +5.4 ps (func SS)
hold, worst over modes         +1.2 ps (FF)                +1.4 ps (FF, func and shift)
clock-pin slew at TT           53.7 ps                     53.7 ps
data-pin slew, worst at SS     317.7 ps                    317.7 ps
static IR drop VSS / VDD       1.9986% / 1.7293%           1.9993% / 1.7296%
power at TT                    90.42 mW                    90.44 mW
clk_core SS earliest, latest   305.8, 367.9 ps             295.8, 352.8 ps
clk_core skew SS / FF          62.1 / 59.1 ps              57.0 / 53.6 ps
shift clock skew SS / FF       78.0 / 77.0 ps              62.9 / 70.9 ps
clk_cfg, clk_port latest SS    337.9, 339.9 ps             337.9, 339.9 ps
SLVT cells                     9,126 (6.78%)               9,227 (6.86%)
hold-repair cells              5.66%                       5.66%
idle to workload power         7.51%                       7.52%
mutants, coverage              29 of 30, 18 of 20;         the same
                               99.27%, 98.52%
============================== =========================== ===========================

target-clocks fails on clk_core's insertion delay alone (352.8 ps at SS,
ct0's write clock), and every other target script passes. The fourth
attempt at the insertion limit thus misses it by 2.8 ps, and its pending
row names the two branches that set it.

7 Shift timing models
=====================

Reading run P18's views for the integration notes showed that the three
shift models had no timing group on any scan_in or scan_out pin (313 of
523 pins timed, against 16 scan ports with a budget in the shift SDC), and
that the stand-alone shift SDC counted its budgets from a mean arrival of
292.5 ps at SS where sign-off read 295.0 ps. Both have one cause: OpenSTA
passes no clock edge through the kit's clock gate while its SE pin is held
at 1, so in a session that holds scan_en at its port every register behind
a gate is unclocked. Sign-off times those registers itself, so its shift
checks were unaffected, and views_check did not look for arcs.

Commit b45f8a9 sets the shift case value on the 20,096 scan flops' SE pins
and leaves the 3,322 gates' SE pins on the port, the only loads of scan_en,
in the model and arrival sessions of shift. Rebuilt from run P18's final
layout, the shift models time 484 pins, the scan ports and scan_en
included, and the shift SDC's mean arrival is 295.0 ps at SS, as sign-off
reads it. views_check now requires a timing group on every port that a
mode's SDC gives an input or output delay, apart from the 39 ports that no
timing path reaches (the unread inputs and tied outputs that sign-off
allows). It failed on run P18's first shift models at each corner and
fails on a new fault, views_scan_untimed, which strips scan_in[0]'s timing
groups from the shift SS model:

::

    views: FAIL shift SS model has no arc on 16 of the 16 ports that the shift SDC gives a budget (first scan_in[0], scan_in[1], scan_in[2])
    views: FAIL shift SS model has no arc on 1 of the 16 ports that the shift SDC gives a budget (first scan_in[0])

Run P19 then failed sign-off's rebuilt check on the three func models,
which it had passed in run P18 on the same layout: write_timing_model had
listed the two setup groups of rst_core_n, related to clk_core and to
clk_port, in the other order, and the check compares groups in order. The
groups were the same once sorted. Commit 1b9e98f sorts each pin's timing
groups by their text, related pin first, as the model is written, and
stops the session if the count of groups changes; the six models were
rebuilt and committed from run P18's final layout with it.

8 Review findings measured on run P18
=====================================

These figures were read on run P18's final database with its final SPEF,
in sessions of their own (func SDC unless named, scan_en free where the
split nets are read):

===================================================== ===================== =====================
Figure                                                Run P17               Run P18
===================================================== ===================== =====================
worst clk_core to clk_cfg hold, FF (P15: 55.4 ps)     50.8 ps               47.3 ps
worst clk_cfg to clk_core hold, FF (P15: 31.9 ps)     35.9 ps               39.3 ps
worst clk_cfg to clk_core setup, SS                   --                    +44.8 ps
worst hold between trees in shift, FF                 41.9 ps               41.8 ps
worst setup through a split net, SS                   +122.9 ps             +122.9 ps
worst hold through a split net                        +71.1 ps              +71.1 ps
worst load pin slew of a split net                    172.7 ps              172.7 ps
===================================================== ===================== =====================
