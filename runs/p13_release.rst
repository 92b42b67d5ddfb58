.. ===========================================================================
.. p13_release.rst : runs P12 to P14, the layout of release 1.0
.. ===========================================================================

==========================================
Runs P12, P13 and P14, release 1.0
==========================================

1 Runs
======

Run P12 is the flow of the T10 tree with the threshold swap stage in a clean
clone at eight threads. Run P13 is run P12's routed database taken again
through the swap stage as it was mended, the final stage, the GDS and
``make signoff``, in a second clean clone. The table gives the commit at
which each part ran.

======= ========== ============================ ================================
Run     Commit     Stages                       Note
======= ========== ============================ ================================
P12     bd0e821    synth to cts                 hold margin 30 ps, stopped in
                                                the next stage (section 2)
P12     85e077f    hold to route, swap, final,  hold margin 20 ps
                   GDS, views
P12     fe17660    make signoff, stopped        views committed, rebuilt check;
                                                lvs and drc failed (section 4)
P13     983b2ef    swap, final, GDS, make       swap stage without extraction
                   signoff                      in its own session
======= ========== ============================ ================================

The hold margin is read first by the hold stage, and the swap stage reads
only the routed database, so the databases before each change were kept:
run P13 copied run P12's databases from synthesis to route into its clone.
No script of the earlier stages changed between these commits. The placed
database equals run P11's byte for byte, as the flow repeats at a fixed
thread count, and run P13's swap and final stages repeat run P12's timing to
the digit.

2 Hold margin
=============

With the margin at 30 ps, the hold stage stopped short of it.

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    final |       0 |     398 |            0 |    +5.9% | -21.414 | -4478.232 |

The stage added about 16,700 cells (+5.9% area) and left the worst hold
slack at -21.4 ps on its estimate, so the run was stopped in the next stage
and restarted from the hold stage at 20 ps, which converged.

============ ============= ============= ============= ===============
Margin       Hold buffers  Area          Hold WNS      Stage result
============ ============= ============= ============= ===============
10 ps (T10)  3,759         +1.3%         +10.0 ps      converged
20 ps (P12)  8,714         +4.0%         +20.0 ps      converged
30 ps        see above     +5.9%         -21.4 ps      stopped short
============ ============= ============= ============= ===============

3 Route and swap
================

The global-route stage ended at -6.2 ps of setup and +18.2 ps of hold. The
detailed route took 104 minutes (120 for the stage) with a peak of 40.8 GB,
and ended with zero violations. Extracted, the routed layout missed setup by
66.3 ps at SS (TNS -3.11 ns) and met hold (+2.0 ps with scan_en free), so
the 20 ps margin covered the shift of the hold paths in routing.

::

    swap before: setup WNS -66.3 ps TNS -3106.8 ps, hold WNS 2.0 ps
    swap: round 1, 1331 cells on failing paths, 1087 to SLVT
    swap: round 1, 1 swaps undone for hold
    swap round 1: setup WNS 5.2 ps TNS 0.0 ps, hold WNS 0.5 ps
    swap: 1086 cells taken to SLVT

The final stage read every group met at SS and FF in func.

============ ============ ============ ============ ============
Group        Setup SS     Setup FF     Hold SS      Hold FF
============ ============ ============ ============ ============
clk_core     +5.2 ps      +246.9 ps    +10.8 ps     +0.5 ps
clk_cfg      +126.8 ps    +234.8 ps    +57.1 ps     +15.1 ps
clk_port     +132.8 ps    +404.0 ps    +57.0 ps     +16.9 ps
============ ============ ============ ============ ============

Sessions of one corner each on the final database and its SPEF read hold at
+40.0 ps (SS), +20.0 ps (TT) and +8.9 ps (FF) in shift and +10.4 ps at TT in
func, one clock pin over 60 ps at TT (scan_lockup_0_0, 120.8 ps) and 120 to
159 pins over the Liberty slew limits. These were read before the sign-off,
to leave only the rows that still fail in signoff/pending. The shift
sessions held scan_en at 1 and so left the gated registers untimed (section
5).

4 Patches lost in run P12
=========================

Run P12's swap stage extracted the routed layout in its own session before
it wrote its database, and extraction drops the router's patches from the
database in memory, as the final stage's own comment notes. The sign-off of
run P12 stopped by hand after 33 minutes, with lvs and drc failed and the
timing groups not yet run.

::

    fail gds/wires: 29 wires, vias or pins of the database are missing from the
         GDS: on M2 at 9.114 2.277 um, on M2 at 9.114 6.363 um, ...
    fail rule/V1.M2.EN.2: 22580 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 2488 of 'Min. corner-to-corner spacing between two M3'
    fail rule/M2.S.6: 502, rule/V1.S.3: 37, rule/M4.S.2: 4, rule/M2.S.2: 1

The swap stage now reads a SPEF that flow/extract.tcl writes in a session of
its own, and writes the routed database untouched apart from the swapped
masters. Run P13's lvs check on its GDS passed before its ``make signoff``.
Trial T10S had written its database the same way as run P12 and passed the
deck, with its lvs check not run, so the trial did not show the loss.

5 Verdict
=========

``make signoff`` of run P13 ended SIGNOFF FAIL, not signed off: 27 checks
passed, slack failed, clocks and electrical are open, and frozen, antenna,
levels and record had nothing to judge. Slack failed on hold in shift at FF,
an item that had no row in signoff/pending at commit 983b2ef: the sessions
of section 3 had read +8.9 ps there on the flow's SPEF, and the sign-off
reads -9.2 ps on 29 endpoints. Those sessions held scan_en at 1, as the
shift SDC does, and the timer then passes no clock edge through a clock gate
whose test enable is held at 1, so every gated register was untimed there
(a session run afterwards finds no path through hash_desc[29]/D); the shift
hold stage leaves scan_en free for this reason, and the sign-off times those
registers. The row is listed again. The shift hold stage repairs such paths
on placement estimates, and no later stage repairs hold in shift.

::

    fail hold/shift/FF: -0.009239 ns (at least 0),
         g_ingress[0].u_fifo.storage[6][29]$_DFFE_PP_/QN to
         g_lane[0].u_lane.hash_desc[29]$_DFFE_PP_/D; 29 of 44032 endpoints miss

The launching flop sits on the clk_port tree at 176 ps and the capturing one
on the clk_core tree at 257 ps. The path is a crossing in func and a hold
path only in shift, where one clock drives all three trees.

================================ ============================= =============================
Figure                           Run P11                       Run P13
================================ ============================= =============================
setup, clk_core, SS              -46.4 ps (167 ends)           +5.2 ps
hold, func, FF                   -4.6 ps (4 ends)              met
hold, shift, FF                  -4.6 ps (4 ends)              -9.2 ps (29 ends)
data pin slew, SS                348.3 ps (99 SE pins)         467.2 ps (159 SE pins)
clock pin slew, TT               132.8 ps (135 pins)           120.8 ps (1 pin)
clk_core skew, SS / FF           122.9 / 83.8 ps               61.1 / 59.9 ps
clk_core insertion, SS           393.4 ps                      367.1 ps
clk_cfg insertion / skew, SS     345.6 / 48.9 ps               320.8 / 40.6 ps
clk_port insertion / skew, SS    339.1 / 75.1 ps               332.7 / 53.6 ps
shift clock skew, SS / FF        129.4 ps / --                 88.1 / 80.7 ps
static IR drop, VSS / VDD        1.77 / 1.70%                  1.998 / 1.728%
power, TT                        77.24 mW                      89.87 mW
hold cells                       1.84%                         4.61%
SLVT cells                       6.29%                         6.80%
standard cells                   120,248                       129,966
idle power                       7.75%                         7.62%
================================ ============================= =============================

The target scripts ran after the sign-off. target-clocks failed (clk_core
insertion and the shift clock's skew), target-hold, target-slvt,
target-outline, target-flat and target-power passed (idle 5.025 mW against
65.943 mW, 7.62%), and scan-sim stopped because the chain report of the
chains stage was missing: run P13 had copied run P12's databases but not
its reports. With the report copied from run P12's clone, ``make scan-sim``
passed in run P13's clone, every one of the eight chains of 2,512 flops
shifting without a mismatch.

The rebuilt check found the committed abstract and the six models equal to
the ones that ``make views`` built in the run, and each of the four faults
made the views check fail. IR drop on VSS is within 0.01 points of its
limit, at the read-clock buffer of ct0's macro. The SE slew misses grew
from 19 pins in trial T10S to 159, and the cause was not examined.


6 Run P14
=========

Run P14 is ``make signoff`` at commit a6972ac, which adds the shift hold row
to signoff/pending and changes no flow input after 983b2ef, in run P13's
clone on its final database, with run P12's chain report copied in. It
ended SIGNOFF OPEN, not signed off: 27 checks passed, and slack, clocks and
electrical are open, each failing item under its row. Every figure of the
sign-off equals run P13's (setup +5.2 ps, hold -9.2 ps, power 89.87 mW,
cell area 19,256 um2). The target scripts gave the figures of section 5
again, target-clocks failing as before, and scan-sim passed, with
every chain shifting through without a mismatch.
