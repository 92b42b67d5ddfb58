.. ===========================================================================
.. p9_compact_gates.rst : compact leaf gates, shift hold, grid and names
.. ===========================================================================

==========================================================
Run P9, compact leaf gates, hold in shift and a finer grid
==========================================================

1 Run
=====

Run P9 is ``make signoff`` in a fresh clone of commit f2017c8, with an empty
build folder and the RTL frozen at 8876bde. It ran in one make call at eight
threads, beside run P8 (record 'Run P8, make signoff from a clean
checkout'). Its detailed route was held (SIGSTOP) at its start for eleven
minutes, until run P8's route had freed the memory. The changes from run P7
answer the misses of its sign-off, one each, as listed below.

======================== ====================================================== ===========================
Miss in run P7           Change                                                 Where
======================== ====================================================== ===========================
rtl, 3,764 registers     flop arrays are not widened (memory -nowiden)          synthesis
M6.W.2, 120 markers      M5 to M8 via stacks of eight rows, M6 pad 0.60 um      power grid
M6.AUX.3, M8.L.1         only the V4 vias on macro pins move with the macro     route stage
IR drop 2.79%            M8 straps at 10.8 um in place of 21.6 um               power grid
five unbuffered inputs   a BUFx2 beside every non-clock input                   placement
clock slew 245.7 ps      leaf groups of 16 registers within 30 um               clock tree
clk_cfg over-balanced    balance on the mean over register clock pins           clock tree
shift hold -29.7 ps      a hold repair with the shift SDC (stage hold_shift)    after the func hold repair
two enables 2 ps over    10% slew and capacitance margin in repair              clock tree, global route
======================== ====================================================== ===========================

The synthesized netlist without widening has 106,022 cells (106,426 with
widening) and the same area, 16,402 um2.

2 Clock tree
============

Run P7's leaf groups were 32 registers taken in placement order. Registers of
one enable can be spread over the die, and the group behind its latest clock
pin spanned 85 x 145 um, with 66 fF on the gate's output and 224.6 ps of slew
at SS on the routed layout. The gates are now split in halves across the
longer side of their registers' box until each group holds at most 16
registers within a half-perimeter of 30 um. That gave 1,276 copies in place
of 174. A trial that cloned the root gates as well, into groups of 32 loads
within 50 um, was built on the same placement and dropped at the tree stage,
since the copies' enable nets spread over the die. The three trees compare as
follows after the tree stage's setup repair (SS, placement parasitics).

========================= ============ ================ ================
Figure                    Run P7       leaf groups only root gates too
========================= ============ ================ ================
leaf gate copies          174          1,259            1,259 and 236
clk_core WNS              -50.8 ps     -14.2 ps         -232.4 ps
clk_core TNS              -2.55 ns     -0.07 ns         -32.2 ns
========================= ============ ================ ================

Both trials started from the stitched placement of a build with the input
buffers (build folder flow7), and the leaf-group tree is the one in run P9.

3 Global route
==============

After the tree stage clk_core read -5.6 ps at SS (TNS -0.02 ns). Hold
repair added 3,989 buffers in func, the hold_shift stage 191 more for 100
shift endpoints (worst -24.6 ps before, +9.9 ps after), and the global-route
repair 312. The global route had no overflow, and its repair ended at
-25.6 ps (TNS -0.09 ns) and +9.6 ps of hold, against -25.8 ps (TNS -0.30 ns)
in run P8. target-clocks on the global-route database, with placement
estimates, read clk_core from 254.5 to 376.3 ps at SS (121.9 ps of skew) and
clk_cfg at a mean of 332.0 ps against 276.4 ps for clk_core, so the balance
still delays clk_cfg by about 55 ps too much. The tree stage reads register
arrivals about 110 ps later on clk_core than target-clocks does, and the
cause is not found.

4 Detailed route and sign-off
=============================

The detailed route ended with zero violations. The final stage's extracted
timing is given below, next to run P7.

================== ============== ==============
Figure             Run P7         Run P9
================== ============== ==============
clk_core setup SS  -56.1 ps       -43.9 ps
clk_core TNS SS    -1.69 ns       -2.04 ns
clk_cfg setup SS   +84.2 ps       +44.5 ps
clk_port setup SS  +95.3 ps       +108.3 ps
worst hold FF      -9.9 ps        -7.9 ps
================== ============== ==============

The whole ``signoff run`` on the routed GDS, in both modes at every corner,
ended as follows::

   SIGNOFF FAIL tacora_trk (not signed off): 20 passed; failed: rtl, power,
   ir, drc, parasitics, slack, electrical; open: clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The rtl and drc checks failed only on the pending rows of run P7, which no
longer match anything: every register now has its partner, and none of the
148 markers of M6.W.2, M6.AUX.3 and M8.L.1 is left. gatesim passed 22 of 22,
and lvs, routing, equiv and crossings passed. The other results are below.

=============== ====================================================================
Check           Result in run P9
=============== ====================================================================
clocks          slew up to 164.2 ps at TT, 98 of 19,158 clock pins (3,502 in P7)
slack           setup -43.9 ps at SS (151 endpoints); hold -11.8 ps in func at FF
                and -14.1 ps in shift at FF, on input ports and scan_in
parasitics      574 nets without parasitics, each an input buffer's net
electrical      SE pins of cloned gates up to 976 ps against 320 ps (220 pins)
power, ir       not measured, stopped on the same nets as parasitics
=============== ====================================================================

The input buffers were named after their ports, brackets included
(input_cfg_araddr[10]_net27698), and the SPEF and the netlist of sign-off
split such a name differently. That left their nets without parasitics and
stopped the power and ir runs, so the finer grid was not judged. The SE pins
of the 1,276 clones hang on their original's scan_en branch, and the repair
after the tree held scan_en constant, so it left them. Both are fixed in the
flow scripts after commit f2017c8 (names without brackets, repair with
scan_en free), and neither fix has been run yet.

The target scripts on the routed layout gave the figures below.

================ ================================================== ======
Target           Figure                                             Result
================ ================================================== ======
target-clocks    clk_core skew 125.8 ps at SS and 105.2 ps at FF,   FAIL
                 insertion 454.9 ps (clk_cfg 394.8, clk_port 405.7)
target-hold      1.89% of standard-cell area (4,516 cells)          PASS
target-slvt      5.13% of cells                                     PASS
target-outline   aspect 1.000, 65.4% placed                         PASS
target-flat      one level                                          PASS
target-power     idle 9.38% of the workload's (4.287 of 45.690 mW)  PASS
scan-sim         eight chains, no mismatch                          PASS
================ ================================================== ======

The make call took 250 minutes from synthesis to the last target, on a
shared machine and with the eleven-minute hold, and ended with make's error
exit, as it must while sign-off fails and target-clocks misses.

The tree is the third attempt at the skew and insertion targets (runs P6, P7
and P9) and misses both. Its leaf stage is now compact, and the clock-pin
slew fell from 245.7 to 164.2 ps. What is left is the depth: a root gate sits
below three buffer levels and drives a tree of its own to its leaf gates, and
the routed tree is about 80 ps slower than its M5 estimate.

