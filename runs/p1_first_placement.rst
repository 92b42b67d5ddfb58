.. ===========================================================================
.. p1_first_placement.rst : first full-size synthesis and placement
.. ===========================================================================

=====================================
Run P1, first synthesis and placement
=====================================

1 Run
=====

The RTL of commit a287238 was synthesized at the slow corner (flow/synth.tcl,
RVT, clock gates by Yosys, every flop on DFFHQNx1) and taken through the
project's floorplan, power grid, scan swap, global placement and placement
with repair at both corners (``make place``, eight threads). Timing was read
by flow/report.tcl with placement parasitics, ideal clocks, the func SDC,
OCV derates and uncertainty.

2 Result
========

The design maps to 97,917 cells (89,600 without ABC's buffers) and
15,411 um2 with the seven macros, against the plan's estimate of 50,000 plus
12,000 cells. The core is 167.4 x 167.4 um at 53.0% starting utilization.
Global routing after placement shows no overflow (29.5% of the M2 to M7
resources used). Placed timing at the slow corner is given below.

=========== ======= ============== =================
Group       WNS ps  TNS ps         Failing endpoints
=========== ======= ============== =================
clk_core    -695.8  -1,541,003     5,353
clk_cfg     +162.3  0              0
clk_port    +267.9  0              0
path delay  +460.7  0              0
=========== ======= ============== =================

Hold at the fast corner shows +1.4 ps before the clock tree, and clk_core
setup at the fast corner +115.2 ps.

3 Diagnosis
===========

The failing clk_core endpoints fall into a few structures, read from
``report_checks -format short`` over every endpoint below -44 ps.

* The exchange hash: 24 XOR gates in series from the HASH_SEED register to
  the tag register (-695.8 ps). The CRC was written bit-serially and mapped as
  a chain.
* The pending-change store of the credit unit: the stamp update into the
  pending deskew times (1,024 endpoints, -640 ps), the return path from the
  row select (-570 ps) and the debit counters (1,525 endpoints, -253 ps).
* The release queue: the limit and hold computation from the cycle count
  (192 endpoints), the departure tracker behind the synchronized Gray count and
  the reset fan-out (-280 ps), and the row compares at enqueue (-127 ps).
* The lane stall, driven from the release queue's entry state to every CORR
  and PICK register (-389 ps).
* The 32-bit counters of the configuration unit (-506 ps on the port
  counters, -302 ps on the lane counters).

4 Action
========

Each structure is being pipelined or restructured in the RTL: the hash as
balanced XOR reductions with the seed taken from a core-side register, the
pending-store updates over an extra stage with the correction windows moved
with them, the release-queue hold as a per-entry down-counter, a registered
enq_ready, and split counters with a registered carry. The latency budget
(9 of 13 cycles) leaves room for the added stages.
