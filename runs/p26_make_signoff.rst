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

The table gives each stage's minutes from make's log, and for the later
steps from the times of their files, against runs P25 and P22 (both at
eight threads throughout; run P22 on an earlier machine). CI (``.ci/run``, 1,159 s) ran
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
eco              67.6      --        75.0      twelve threads, three attempts: 16.7, 26.6 and 22.6 min
clock_trunks     16.2      --        20.8      with the extraction before it
swap             10.6      --        7.7       with the extraction before it and swap_shift
final            3.2       --        3.4
gds, views       6.5       --        --
sign-off         43.5      --        --        target-rate beside it
layout targets   25.2      --        --        with target-ir
whole run        389.3     --        392.2     23,355 s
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

3 Views and sign-off
====================

``make views`` rebuilt the abstract, netlist, parasitics, SDCs and the six
timing models in about three minutes, and the mean register arrivals that
its SDCs are written from equal run P21's at every corner (integration
notes, section 1.1). The sign-off then passed in both modes at every
corner in 43 minutes, with target-rate beside it, and its rebuilt check
found the views equal to the committed ones.

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 2191 s
    PASS  gatesim      24 of 24 items passed, 2328 s
    PASS  routing      5 of 5 items passed, 2465 s
    PASS  mutants      2 of 2 items passed, 2564 s
    SIGNOFF PASS tacora_trk: 30 passed; not applicable: frozen, antenna, levels, record

Its ``--record`` wrote runs/signoff.csv with the layout figures that the
file had not held since run P22's commit: setup +5.4 ps and hold +1.4 ps
(FF, both modes), power 90.42 mW at TT, a die of 30,620.4 um2 and 924,324
um of wire, each equal to run P22's. From its report: hold +5.9 ps at TT,
static drop 1.9986% (14.0 mV) on VSS at ct0's read clock buffer and
1.7294% (12.1 mV) on VDD at xt0a, clock-pin slew 53.7 ps, zero router
violations and zero DRC markers outside the 15 rules that stock blocks
break too (36,350 markers there, in 65 of 324 windows).

4 Target scripts
================

target-rate, beside the sign-off, read the table of run W1 in 760 s and
failed on the three sets that signoff/pending lists (rows rows64_rate and
sequence_rate):

::

    set        runs  port cycles  refused  lane 0  lane 1 windows  per 10k   lowest  highest  verdict
    rows128     120      2400000        0       0       0       0     0.00  2000.00  2000.00  met
    rows64      120      2400000      271     156     115      55     1.13  1998.00  2000.00  missed
    sequence2   120      2400000    21566   10616   10950     120    89.86  1979.90  1997.30  missed
    sequence3   120      2400000   133385   66984   66401     120   555.77  1905.20  1970.75  missed

The layout targets, after the sign-off, two at a time, passed, and
target-clocks read run P22's table:

::

    target-hold: hold-repair cells 1111.8 um2, 5.66% of standard-cell area (limit 8%, all modes and corners)
    target-slvt: SLVT 9,193 of 134,512 cells, 6.83% by count (limit 35%), 7.33% by area
    target-outline: core aspect 1.000 (limits 1.0 to 1.3)
    flat: one level, flat timing is the sign-off timing
    func   slow   clk_core   15,335   281.3   341.8   303.7   60.5  2,565   309.7   6-11  133.7 ok
    func   slow   clk_cfg     2,310   294.7   337.5   321.3   42.8    400   303.9   9-11   90.8 ok
    func   slow   clk_port    2,467   285.5   338.9   317.8   53.4    357   304.7   6-10  135.1 ok
    shift  slow   clk_scan   20,112   281.3   341.8   307.4   60.5  3,322   309.7   6-11  135.1 ok
    SCAN PASS
    SS ratio                             11.37 %  (judged)
    TT ratio                              7.51 %  (not judged)

target-power read 6.568 mW idle against 57.746 mW under the workload at SS
and 5.021 against 66.872 mW at TT, run P24's figures, in 1,464 s.

target-ir, last, read the sign-off's figure from its report and failed on
the block's share, as signoff/pending lists (row ir_share):

::

    ir_share: static drop 1.9986% of the supply, block share 1.5%
    FAIL

make exited with status 2 after 389 minutes (23,355 s), with a peak of
43.4 GB in the route stage; it exits non-zero for target-rate's and
target-ir's misses alone.

5 What was not run
==================

The worst hold between the trees in shift, which the integration notes
give for run P21 (40.6 ps at FF), was not read again on run P26's final
database; the swap stage's shift hold step read 34.1 ps between trees at
FF on its swap database, as in run P22. The databases from the clock trunk
stage on were compared with no earlier run's, since run P25's did not
reach them and run P22's are not on this machine; they were compared by
the figures that the stages, the sign-off and the target scripts print.
`make hold-transition` was not run.

No stage, view step, sign-off step or target script stopped or failed to
read its input in run P26, so no mend followed it. The two Makefile
changes before it were made on a stage-time estimate and on the memory
that the sign-off and the layout targets would take side by side; neither
cause can be shown without a whole run, so no case in tests/cases covers
them, and the layout targets were not run beside the sign-off to see
whether the machine's memory holds.
