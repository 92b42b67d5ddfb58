.. ===========================================================================
.. p6_first_tree.rst : first clock tree, hold repair and routing
.. ===========================================================================

=====================================
Run P6, first clock tree and routing
=====================================

1 Run
=====

The placement of run P5 (RTL commit 8876bde) was taken through the new
stages: chains, clock tree, hold repair, global route and detailed route
(``build/flow5``, eight threads for the chains to global-route stages and
seven for detailed routing). The scripts are those of commit 2186cd1 for the
clock tree and hold stages and of commit 7d6d8bc for global routing.

2 Chains
========

The chains stage put the 19,156 scan flops on eight chains of 2,394 and
2,395 flops with two lockup latches, one from clk_port to clk_core and one
from clk_core to clk_cfg. Its first version ran every domain along the
Hilbert curve in the same direction, so each passage between domains
jumped across the die. The lockup latch of the clk_core to clk_cfg passage
then drove a 29.9 fF wire with a slew of 471 ps and missed its half-period
path by 6.2 ps::

   Startpoint: scan_lockup_7_0 (negative level-sensitive latch clocked by clk_core)
   Endpoint: u_config.route_trunk[228]$_DFFE_PP_
   ...
                              -6.2   slack (VIOLATED)

Running every second domain backwards puts each passage on a short step,
and the path left the list of the worst. The stitched placement read
clk_core -38.8 ps at SS with placement parasitics, against -27.4 ps without
chains in run P5, because every QN now drives a wire to the next SI pin.

3 Clock tree
============

The first tree was built with a tree below every clock gate. The tree
builder then balanced the ungated registers against the deepest gated ones
with chains of up to 16 delay buffers, and the root gates' enables, which
are launched by late registers, missed their gating checks::

   Startpoint: u_credit.sweep_active$_SDFF_PP1_
   Endpoint: g_lane_gate[0].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk_core)
   ...
                            -435.3   slack (VIOLATED)

Register latency at SS spread from 245 to 644 ps on clk_core, and clk_cfg
registers were clocked 225 ps before the clk_core registers that they
exchange data with, which put cfg_rdata at -210 ps. Three changes followed:
gates with 32 registers or fewer were sized for their load and kept without
a tree, clk_cfg and clk_port were delayed at their roots to the mean latency
of clk_core (11 and 7 BUFx12), and the macro clock pins were hung on their
unit's register tree. With these, setup repair after the tree brought
clk_core from -373.4 to -41.0 ps (TNS -1.89 ns, 125 endpoints), and hold
repair, with scan_en free, inserted 5,724 buffers (+2.7% of area) and ended
at +9.8 ps.

The tree still read 180.0 ps of skew and 483.5 ps of insertion on clk_core
at SS (target-clocks on cts.odb), because the gates with more than 32
registers kept a tree of their own. Run P7 takes that up.

4 Global route
==============

Global routing had no overflow after its extra iterations (31.6% of the M2
to M7 resources; M2 54.8%, M3 52.4%). With routed parasitics clk_core read
-86.4 ps before repair and -61.2 ps after it (TNS -1.87 ns); hold ended at
+9.5 ps after 559 more buffers. No antenna violation was found (ASAP7 has
no antenna rules in its LEF).

============================ =========== ===========
Figure                       After tree  After GRT
============================ =========== ===========
clk_core WNS (SS)            -41.0 ps    -61.2 ps
clk_core TNS (SS)            -1.89 ns    -1.87 ns
worst hold (FF)              +9.8 ps     +9.5 ps
hold buffers                 5,724       6,283
overflow                     --          0
============================ =========== ===========

5 Detailed route
================

Detailed routing stopped in its first iteration, 19 minutes in, with the
tool's error on 13 nets into the three ct macros::

   Failed to find a path between pin g_lane\[0\].u_lane.u_ct.u_macro/wmask_in[57] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net70 in worker of routeBox ( 119700 167580 ) ( 123690 171570 ).

The failing nets are tie nets of the macros' write masks, hold-buffer nets
and read-data nets, all within 4 um of a ct pin edge. Beside that edge the
nearest M5 straps stand 1.9 um outside the halo, and their M2 to M5 via
stacks put M4 pads on the rail tracks next to the pins' M4 wires; at ctu an
M5 strap runs inside the halo beside the pins. A second try with those
vias cleared failed on the same two ct0 nets. The router also warns that no
macro pin lies on the M4 routing grid (DRT-0418): the macros stand half a
track off it. The xt macros, whose pins face emptier channels, routed
without an error in both tries. Run P7 takes the fixes that followed.

6 Decision
==========

P6 stops at the global route. Its tree is replaced by that of run P7, which
is routed with the pin-access fixes.
