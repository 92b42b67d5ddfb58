.. ===========================================================================
.. p25_flow_on_main.rst : run P25, release 1.5's flow on main
.. ===========================================================================

=======================================
Run P25, release 1.5's flow on main
=======================================

1 Purpose
=========

A ``make signoff`` of commit f7d3f91, the release 1.6 flow with two spare
clusters moved, stopped in the hold_shift stage with GRT-0116, and commit
6d7a8f0 took the stage scripts back to those of commit 830d5f9 (release
1.5's with the swap stage's shift hold step). Run P25 is ``make final`` of
commit 830d5f9, whose stage scripts, constraints and RTL equal those of
commit 6d7a8f0 and later byte for byte, in a clean clone with an empty
build folder at eight threads, to show that the flow on main rebuilds
release 1.5's layout. A ``make signoff`` of the later commit on its
databases was to follow it.

2 Stages
========

The table gives each stage's time from make's log, against run P22's. A
CI run of about 20 minutes shared the machine during synthesis to the
place stage; the other stages ran alone.

================ ========= ========= ==========================================
Stage            Run P25   Run P22   Note
================ ========= ========= ==========================================
synth            4.8       5.2
floorplan to gpl 9.2       9.2
chains, place    13.1      11.7      beside CI
cts              20.2      16.1
hold             7.9       5.7
hold_shift       43.5      43.6      1,657 hold endpoints, 3,787 hold buffers
grt              30.6      27.3
route            138.3     98.7      zero violations, design area 21,753 um2
eco              running   75.0      first attempt 18.3 min (run P22: 17.4)
================ ========= ========= ==========================================

Every figure that the stages printed and run P22's record gives is equal:
the hold_shift stage's 508 capture clock pins on paths between trees and
its hold repair, the route stage's zero violations and design area, and
the first ECO attempt's stop on the same pin, as in runs P22, R1 and R3.

::

    hold_shift: 508 capture clock pins on paths between trees: clk_port>clk_core 207 {scan_in[1]>clk_core} 1 clk_core>clk_port 184 {scan_in[7]>clk_core} 1
    [INFO RSZ-0046] Found 1657 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3787 hold buffers.
    Design area 21753 um^2 73% utilization.
    [ERROR FLW-0767] DRT-1231 on g_lane\[1\].u_lane.u_release_queue.entry_word\[5\]\[42\]$_DFFE_PP_/SE: net scan_enable_split_454_net is added to the reroute file for the next attempt

The route stage took 138 minutes against run P22's 99. Its detailed route
ran the same kind of iterations (55,840 violations after the first, 10,975
after the second, zero after the seventh stubborn-tiles iteration), with
a peak of 41.8 GB. Run P22's record gives no iteration times, so which
step took the extra time is not known; the cts and hold stages also ran 25%
to 40% longer than in run P22.

3 What was not run
==================

When this record was written the ECO stage was in its second attempt, so
the ECO, clock trunk, swap and final stages, the GDS, the views, the
sign-off, target-ir and the other target scripts had not run on run P25's
databases, and none of their figures is claimed here. From the stage
times above and run P22's for the later stages, the whole ``make signoff``
would take about seven and a half hours on this machine (an estimate).
