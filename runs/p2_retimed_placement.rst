.. ===========================================================================
.. p2_retimed_placement.rst : placement of the first retimed RTL
.. ===========================================================================

==================================
Run P2, placement of retimed RTL
==================================

1 Run
=====

The RTL of commit a8f47dd, which carries the fixes that run P1 called for,
was taken from synthesis to placement with ``make place BUILD=build/flow2
NUM_CORES=6`` and read with the same timing script as P1 (slow corner,
placement parasitics, ideal clocks, func SDC with OCV derates and
uncertainty). The flow scripts were those of commit 2507809.

2 Result
========

Synthesis maps 108,913 cells and 16,613 um2 with the macros, 33.5% of it in
flops. The floorplan stage removes ABC's buffers, and the core is
173.1 x 173.3 um at 52.9%. Repair inserted 376 buffers and resized 1,396
cells, then stopped with the tool's line::

   [WARNING RSZ-0062] Unable to repair all setup violations.

The placed figures are given below, before and after the retiming. Endpoints
counts the clk_core endpoints with negative setup slack.

=========== ============== ==============
Figure      Run P1         Run P2
=========== ============== ==============
clk_core    -695.8 ps      -369.5 ps
TNS         -1,541 ns      -197 ns
endpoints   5,353          2,452
clk_cfg     +162.3 ps      +108 ps
clk_port    +267.9 ps      +260 ps
hold (FF)   +1.4 ps        +1.5 ps
cells       97,917         108,913
=========== ============== ==============

3 Diagnosis
===========

The hash, the stamp update of the pending deskew times and the stall fan-out
are no longer among the worst paths. What remains, by endpoint group:

* the PICK stage of the selection unit: the held frame's debit count loops
  through the member choice in one cycle (-369.5 ps, 26 cells), and the same
  cone feeds the member, the exchange entry written back and the frame count
  (-275 to -136 ps);
* the release queue's release decision and in-flight tracker, from the cycle
  count and the release-buffer count (-275 to -97 ps, about 700 endpoints);
* the credit row update from the ctu read data to the three macro writes in
  one cycle (-200 ps at the lanes' copies);
* the rank compare of the pending deskew times (1,024 endpoints, worst about
  -232 ps on the current-rank register).

Logic depth, not wiring, sets each of these: repair reports RSZ-0062 with the
worst paths at 22 to 26 cells.

4 Action
========

A second RTL round restructures these four cones, and the placement repair
is allowed LVT cells beside RVT, with the SLVT share still at zero.
