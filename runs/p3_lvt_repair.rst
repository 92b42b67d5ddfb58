.. ===========================================================================
.. p3_lvt_repair.rst : placement repair with LVT beside RVT
.. ===========================================================================

=====================================
Run P3, LVT cells in placement repair
=====================================

1 Run
=====

Synthesis still maps at SS in RVT alone. The placement stages now read the
SS and FF Liberty and the LEF of every threshold flavour listed in
``repair_vt_flavours`` (flow/settings.tcl), which is ``RVT LVT``. The LEF
of a flavour that the synthesized database lacks is read by the floorplan
stage, and later stages take it from the database. Flops, clock gates, tie
and tap cells stay RVT, because repair keeps its hands off SDF*, ICG* and
DFF* cells. SLVT stays out because of the specification's SLVT share limit
and its leakage against the idle power target.

The synthesized netlist of run P2 (RTL commit a8f47dd) was copied into
build/flow_lvt and taken to placement with ``make place
BUILD=build/flow_lvt NUM_CORES=6``. The floorplan is the same as in P2
(core 173.12 x 173.34 um, 10,536 synthesis buffers removed). Stage times
were 11 s (floorplan), 74 s (pdn), 11 s (scan), 6 min 00 s (gpl) and
8 min 08 s (place).

2 Result
========

Repair now opens with a threshold swap on the critical cells::

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
       0* |  0 |    0 |   0 |  0 |   0 | +0.0% | -425.721 | ...
    final | 11 | 4271 | 151 | 25 | 194 | +0.2% | -122.462 | ...
   [INFO RSZ-0051] Resized 4271 instances: 605 up, 0 up match, 0 down, 3666 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

In P2 the same step went from -401.1 to -344.9 ps with 1,396 cells sized
up and no swap. Legalization and detailed placement then cost 47 ps here
and 25 ps in P2.

The figures below compare P2 and P3 on the same netlist. Timing is at the
slow corner with placement parasitics and ideal clocks, both corners
loaded. Leakage is the standard-cell leakage reported by report_power in
one session for each corner, with only that corner's Liberty of the
flavours present. The macro leakage of 902.3 uW, which is equal in both
runs, is left out because it rests on the fakeregfile model (estimate).

=================================== ============== ==============
Figure                              Run P2 (RVT)   Run P3 (+LVT)
=================================== ============== ==============
clk_core WNS                        -369.5 ps      -169.6 ps
clk_core TNS                        -197.4 ns      -165.5 ns
clk_core endpoints below 0          2,452          2,287
clk_cfg WNS                         +108.4 ps      +121.6 ps
clk_port WNS                        +259.9 ps      +263.2 ps
hold at FF (before the tree)        +1.49 ps       +1.43 ps
WNS after gpl                       -394.1 ps      -422.7 ps
standard cells                      116,546        116,547
standard-cell area                  16,900.4 um2   16,864.4 um2
LVT cells                           0              3,621 (3.1%)
LVT area                            0              417.3 um2 (2.5%)
leakage at TT                       14.6 uW        18.9 uW
leakage at SS                       202.1 uW       239.5 uW
=================================== ============== ==============

The LVT share is 3.1% of the cells, and the standard-cell leakage rises by
29% at TT and 19% at SS. The early sign-off run on build/flow_lvt/gpl.odb
gave::

   PASS  exceptions   3 of 3 items passed, 234 s
   PASS  sdc          22 of 22 items passed, 235 s
   PASS  constrained  19 of 19 items passed, 235 s
   SIGNOFF PARTIAL tacora_trk (not signed off): 5 passed; ...

3 Diagnosis
===========

The worst path is still the PICK stage of the selection unit
(g_lane[0].u_lane.u_select.pick_deb_q[10] to post_member[1], -169.6 ps).
The LVT cells gain 200 ps of WNS, but the logic depth stays, so the rest
of the miss is left to the RTL round. The global placement figure is 29 ps
worse, because its timing-driven repair also sees the LVT cells and
buffers differently (6,164 buffers against 6,422). Repair starts from
-425.7 ps against -401.1 ps in P2 and still ends 200 ps better.

The floorplan stage reports ORD-2056 for 404 LVT Liberty cells (202 in
each corner), because their Liberty is read before their LEF joins the
database. That stage repairs nothing, and later stages show no such
warning.

4 Not checked
=============

* check_floorplan could not be run on the P3 database. Make saw the RTL of
  commit 8876bde as newer than the copied netlist, so it synthesized again
  and overwrote build/flow_lvt. On that rebuilt place.odb, check_floorplan
  passed 59 items with no failure. The same rebuild gave -79.9 ps WNS and
  -9.0 ns TNS with 5,356 threshold swaps. No RVT-only run on 8876bde
  exists, so that figure is not compared here.
* The LVT count after global placement was not taken.
* Hold after the tree, where the LVT cells at FF matter most, and idle
  power with clock activity were not measured.
* SLVT, LVT scan flops and leakage recovery (repair_timing -recover_power)
  were not tried.
