.. ===========================================================================
.. p26_make_signoff.rst : run P26, make signoff of main from an empty build
.. ===========================================================================

==================================================
Run P26, make signoff of main from an empty build
==================================================

1 Purpose
=========

Run P26 is ``make signoff`` of commit d6ffe23 in a clean clone with an
empty build folder. Its stage scripts, constraints and RTL are those of
commit 830d5f9, as in run P25. Two changes to the Makefile come before it:

* Commit 900dc68 runs the route, eco and clock_trunks stages at
  ROUTE_CORES (12) threads, and the other stages stay at NUM_CORES (8).
  Run P25's detailed route kept 7.5 of its eight threads busy, and from
  run P25's stage times a whole ``make signoff`` at eight threads would
  have taken about eight hours on this machine (an estimate).
* Commit d6ffe23 runs the layout targets after the sign-off and only
  target-rate beside it. The sign-off runs its own steps side by side up
  to 80% of the machine's memory and counts no other program's, and each
  layout target loads the final database and its parasitics.

2 Stages
========

The table gives each stage's minutes from make's log, against runs P25
and P22 (both at eight threads throughout). CI (``.ci/run``, 1,159 s) ran
beside the synth to place stages; the later stages ran alone.

================ ========= ========= ========= =====================================
Stage            Run P26   Run P25   Run P22   Note
================ ========= ========= ========= =====================================
synth            4.6       4.8       5.2
floorplan to gpl 8.2       9.2       9.2       floorplan, pdn, scan, gpl
chains, place    14.2      13.1      11.7      beside CI
cts              21.3      20.2      16.1
hold             9.5       7.9       5.7
hold_shift       49.8      43.5      43.6      1,657 endpoints, 3,787 hold buffers
grt              29.6      30.6      27.3
route            81.9      138.3     98.7      twelve threads, zero violations
eco              68.7      --        75.0      twelve threads, three attempts: 16.7, 26.6 and 22.6 min
clock_trunks     16.2      --        20.8      with the extraction before it
swap             10.6      --        7.7       with the extraction before it and swap_shift
final            3.2       --        3.4
================ ========= ========= ========= =====================================

The databases from synth to hold are equal to run P25's byte for byte.
The hold_shift, grt and route databases differ from run P25's in their
bytes, but the logs of those stages read the same in every line apart from
times and memory, and the DEF written from each of run P26's hold_shift
and route databases equals the one written from run P25's. The route stage
at twelve threads therefore gave the route of the eight-thread runs: the
same violations after each iteration (55,840, 10,975, 8,804, 428, 81, 13,
13 and 0), 929,243 um of wire and a design area of 21,753 um2. Its
detailed route took 71 minutes (run P25: 120), with a peak of 43.4 GB
(run P25: 41.8 GB).

::

    hold_shift: 508 capture clock pins on paths between trees: clk_port>clk_core 207 {scan_in[1]>clk_core} 1 clk_core>clk_port 184 ...
    [INFO RSZ-0046] Found 1657 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3787 hold buffers.
    [INFO DRT-0267] cpu time = 12:21:00, elapsed time = 01:10:56, memory = 37180.88 (MB), peak = 43360.31 (MB)
    Design area 21753 um^2 73% utilization.

The ECO stage's three attempts stopped where those of runs P22 and P25
stopped, and its database gives the DEF of run P25's ECO database. The
clock trunk stage routed the trunks as in run P22, and the swap stage and
its shift hold step printed run P22's figures.

::

    [ERROR FLW-0767] DRT-1231 on g_lane\[1\].u_lane.u_release_queue.entry_word\[5\]\[42\]$_DFFE_PP_/SE: net scan_enable_split_454_net is added to the reroute file for the next attempt
    [ERROR FLW-0767] violations on u_credit.ctu_rdata\[11\], u_credit.ctu_rdata\[12\], net22989: added to the reroute file for the next attempt
    clock_trunks: clk_core_trunk_net29701 after: wire M3 0.6 um, M4 0.6 um, M5 1.3 um, M6 30.0 um, M7 107.7 um
    clock_trunks: clk_port_trunk_net29703 after: wire M3 0.2 um, M4 0.2 um, M5 0.4 um, M6 8.8 um, M7 93.4 um
    swap before: setup WNS -67.5 ps TNS -4996.3 ps, hold WNS 3.8 ps
    swap: 1313 cells taken to SLVT, and 18 clock gates
    swap after: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 1.4 ps
    swap_shift: fast: worst hold in shift 1.4 ps
    swap_shift: fast: worst hold between trees 34.1 ps (clk_port>clk_core at g_decision[0].u_fifo.u_rd_gray_sync.stage1[1]$_DFF_P_/D)

`make picture` on run P26's final database drew a picture equal byte for
byte to the committed one (runs/layout.png, run P17's cells).

3 What was not run
==================

When this record was written the sign-off was running, so its verdict and
the target scripts' had not been read, and none of their figures is
claimed here.
