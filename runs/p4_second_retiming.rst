.. ===========================================================================
.. p4_second_retiming.rst : placement of the second retiming with LVT repair
.. ===========================================================================

===========================================
Run P4, second retiming with LVT repair
===========================================

1 Run
=====

The RTL of commit 8876bde (the PICK hold and the release decision retimed
after run P2) was synthesized and placed with the flow of run P3, which lets
placement repair size cells into LVT (``make place BUILD=build/flow_lvt
NUM_CORES=6``). Timing was read by flow/report.tcl as in the earlier runs,
and the report's global route gave the congestion figures.

2 Result
========

Synthesis maps 106,426 cells (with ABC's buffers) and the core is
172.8 x 172.8 um at 53.0%. Repair resized 6,304 cells, 5,356 of them by a
threshold swap, and stopped with the tool's line::

   [WARNING RSZ-0062] Unable to repair all setup violations.

The placed figures at the slow corner are given below, against run P3.

=================== ============ ============
Figure              Run P3       Run P4
=================== ============ ============
clk_core WNS        -169.6 ps    -79.9 ps
clk_core TNS        -165.5 ns    -9.0 ns
failing endpoints   2,287        381
after global route  --           -94.3 ps
clk_cfg WNS         +121.6 ps    +138.9 ps
clk_port WNS        +263.2 ps    +276.5 ps
hold at FF          +1.43 ps     +1.4 ps
overflow            --           0 (28.1% of M2 to M7)
design area         --           18,698 um2, 63%
=================== ============ ============

3 Diagnosis
===========

The miss against the 5% bound (-44 ps) is 36 ps. The endpoint groups below
-44 ps are few: the held PICK debit count from the corrected row
(pick_deb_q, -79.9 ps, 30 endpoints), the lane's trunk register at CFG
(-66.5 ps), the exchange entry written back and its way choice (-64.8 to
-50.8 ps), the credit unit's near-limit pick (-64.0 ps), the member register
(-58.3 ps), the release queue's tracker valid bits (-51.7 ps) and the
lanes' credit-copy write data from the ctu read (-50.3 ps, 42 endpoints).
Each is a path of logic depth that repair could not size below the bound.

4 Action
========

Run P5 repeats the placement with SLVT cells allowed in repair as well, to
see what share of SLVT the remaining paths need against the specification's
limit of 35%. The RTL paths above stay the next RTL work.
