.. ===========================================================================
.. tree_trials.rst : clock-tree trials with trunks and subtree roots
.. ===========================================================================

==================
Clock-tree trials
==================

1 Starting point
================

The trials start from the stitched placement of run P10 (commit 8f7b896)
and stop at the clock-tree database (``cts_tree.odb``), before setup
repair. Each is judged by ``make target-clocks FINAL_SPEF=none`` with the
corrected estimate (record 'Clock measurement, tree stage against target'),
so the figures are placement estimates with M5 clock wires. None of the
trials was routed.

The tree of run P10 is the structure of runs P6, P7 and P9. Every clk_core
register clock pin was traced back to its port, and the arrivals were
grouped by the gates on the way (slow corner).

=========================== ========= ========= ========= =========
Group                       Registers Min ps    Mean ps   Max ps
=========================== ========= ========= ========= =========
lane 0 root and leaf gate   2,898     363.9     393.3     426.6
lane 1 root and leaf gate   2,898     347.5     375.6     409.8
credit root and leaf gate   4,775     351.9     378.1     397.0
root gate only (three)      2,461     366.7     383.9     452.7
leaf gate only (ungated)    1,171     392.3     416.7     445.8
ungated, no gate            184       404.8     410.3     419.9
=========================== ========= ========= ========= =========

The root gates sit three to four buffer levels below the port, reached at
150 to 170 ps, because the port net was built as one tree over the root
gates and every ungated register of the die. The builder then padded the
ungated registers to 15 buffer levels, and added chains of delay buffers
(110 in all, 66 ps on the credit unit's branch) behind the root gates. A
leaf gate adds 18.7 ps with one register and 45.7 ps with 16. The budget in
the specification (section 4.2) follows from these figures.

2 Trials
========

T2 puts a BUFx16f beside each clock pin, whose net is a trunk to the root
gates and to one new buffer that takes every other load of the port net.
Only the ungated net, the gated nets of the root and larger gates and, in
T4, the clk_cfg port net are given to the builder (``-clk_nets``), and the
subtrees are balanced afterwards at their roots with BUFx12 steps to the
latest subtree mean. The first T2 left the ungated net without a tree: the
builder skips a net driven by one of its own buffer cells (CTS-0105), so 294
loads hung on one BUFx12 at 443 ps of slew and the whole tree was balanced
to them. A BUFx12f in that place cured it. T3 added ICGx1 (RVT) for leaf
gates of at most three registers, to slow the lightly loaded gates. T4 is
T2 with clk_cfg built from its port as before.

===================== ========== ========== ========== ========== ==========
clk_core, SS          P10        T2 first   T2         T3         T4
===================== ========== ========== ========== ========== ==========
mean ps               385.2      408.4      338.4      339.5      338.4
latest ps             452.7      489.8      383.5      408.6      383.5
skew ps               105.2      295.3      111.1      136.2      111.1
levels                8-15       2-11       6-12       6-12       6-12
===================== ========== ========== ========== ========== ==========

The other clocks at SS compare as follows (insertion / skew in ps).

===================== ============== ============== ==============
Clock                 P10            T2             T4
===================== ============== ============== ==============
clk_cfg               401.6 / 34.2   438.5 / 97.5   365.8 / 42.6
clk_port              410.6 / 53.5   374.9 / 80.7   374.9 / 80.7
===================== ============== ============== ==============

The worst setup slack before repair was -488.1 ps in T4 against -489.1 ps
in run P10, so the earlier root gates did not cost their enable paths more.

3 Result
========

T4 is the flow's tree from the commit that adds this record (flow/cts.tcl). It cuts
the latest clk_core arrival by 69.2 ps and clk_cfg's and clk_port's by 35.8
ps, and it still misses both limits at the tree stage: clk_core arrives up
to 383.5 ps against 350 ps and spreads over 111.1 ps against 80 ps, and
clk_port's skew rose from 53.5 to 80.7 ps. The subtrees themselves remain
deep. Lane 0's subtree takes about 280 ps from its root gate over five
buffer levels, because lane 0's registers spread over the north half and
the north-east, and the leaf gates' own spread (27 ps) is untouched. T3
shows that slowing the light gates by a weaker cell overshoots. T4 has not
been routed. The pictures ``tree_p10.png`` and ``tree_trunks.png`` (``make
tree-picture``) show the trees of run P10 and of T4 by level over the
outline.

4 On the present flow
=====================

The tree was built again in a clean clone of commit ab4893b, whose CI run
had placed the design with RQ_DEPTH 20, the macros on the M4 grid and the
chains stitched before the place stage (``make cts`` after ``make ci``).
The clock target on its clock-tree database reads as follows (slow corner,
estimated parasitics).

============ ============ ========== ======== ==========
Clock        Registers    Latest ps  Skew ps  Mean ps
============ ============ ========== ======== ==========
clk_core     15,335       397.7      126.6    324.8
clk_cfg      2,310        346.7      41.6     331.5
clk_port     2,467        353.8      81.4     332.5
============ ============ ========== ======== ==========

clk_cfg meets the insertion limit at this stage, and clk_core's latest
register arrives 55 ps earlier than in run P10, while its skew is as wide
(126.6 ps). The worst setup slack before the tree stage's repair was
-229.1 ps, against -489.1 ps in run P10, and -16.2 ps after it (TNS -0.18
ns), against -5.6 ps (TNS -0.02 ns) in run P10, both with placement
parasitics. The stage took 17.5 minutes at eight threads.

5 Trials T5 to T7
=================

The tree of section 4 was taken apart register by register at the slow
corner (placement estimate, M5 clock wires), each clk_core register grouped
by its subtree root and by whether a leaf gate or a tree buffer drives it.

======================================= ========= ======== ======== ========
Group (clk_core, tree of section 4)     Registers Min ps   Mean ps  Max ps
======================================= ========= ======== ======== ========
lane 1 root, behind leaf gates          3,134     299.3    327.6    357.3
lane 1 root, on tree buffers            1,206     271.1    317.7    397.7
lane 0 root, behind leaf gates          3,230     307.0    334.8    383.6
lane 0 root, on tree buffers            1,110     281.2    296.7    339.2
credit root, behind leaf gates          4,775     305.9    328.5    358.1
credit root, on tree buffers            510       271.8    281.8    338.0
======================================= ========= ======== ======== ========

Three causes were read from the traced clock paths.

* The latest registers (lane 1's 96 hash descriptor registers, 397.7 ps)
  sat behind a gate that was never cloned, because a lockup latch of the
  scan chains was among its loads and the cloning took only scan flops. The
  gate kept a tree of its own, two levels below the lane's tree.
* Under each root gate the tree builder made one tree for the registers
  (``clkbuf_regs_*``) and another for the leaf gates, one level deeper, and
  did not count the gates' delay. The registers on the register tree arrived
  30 to 47 ps before those behind leaf gates, on average.
* Registers that share a leaf net with a macro clock pin arrived late with
  it (the pin and its wire on the leaf net).

Each trial stops at the tree database, before setup repair. T5 counts the
lockup latches as registers of a gate, balances the children of each
subtree root to the latest child mean (BUFx12 chains, two passes) and pads
each leaf net, ahead of its driver, until its earliest register lies within
50 ps of its clock's latest. T6 adds: leaf gates of at most 8 registers
(ICGx2 up to 4, ICGx3 up to 8), SLVT BUFx8, BUFx12 and BUFx16f as tree
buffers, the root gates set beside the trunk buffer at the pin, and a
padding window of 60 ps. After the tree build the root gates stood
elsewhere (the credit unit's gate at 74.3, 109.9 um, placed at 54.1, 68.0
um), so that step had no effect and is not kept. T7 adds a BUFx12 of its own for each macro clock pin,
driven from the input net of the nearest register's leaf buffer. The
figures are read by the decomposition script (register and macro clock pins;
clk_core at the slow corner).

============ ============ ========== ========== ========= ==============
Trial        Earliest ps  Mean ps    Latest ps  Skew ps   Padding cells
============ ============ ========== ========== ========= ==============
section 4    271.1        324.8      397.7      126.6     0
T5           373.6        398.5      478.2      104.6     5,476
T6           331.8        343.8      415.4      83.6      3,600
T7           314.3        338.9      375.6      61.3      19
============ ============ ========== ========== ========= ==============

In T5 and T6 the late macro leaf nets set each clock's latest register, and
the padding pulled the whole tree up to them: 15,190 of T6's 15,327
registers lay between 330 and 360 ps, and the rest were the registers and
pins of the macro leaf nets (up to 415.4 ps). With the macro pins on their
own buffers (T7) the latest register is a lane 0 register behind a leaf gate
and the padding has almost nothing left to do.

T7 is the flow's tree from the commit that adds this section. The clock
target on its tree database (``make target-clocks FINAL_SPEF=none``, slow
corner) reads:

============ ============ ========== ======== ========== ========
Clock        Registers    Latest ps  Skew ps  Mean ps    Target
============ ============ ========== ======== ========== ========
clk_core     15,335       375.9      61.5     338.9      fail
clk_cfg      2,310        345.1      35.9     332.8      ok
clk_port     2,467        368.2      53.4     346.6      fail
clk_scan     20,112       375.9      66.7     339.2      fail
============ ============ ========== ======== ========== ========

Every clock meets the 80 ps skew limit at the tree stage, and clk_core,
clk_port and the shift clock still miss the 350 ps insertion limit, by 25.9
ps at most, before routing. The worst tree-pin slew at SS is 162.7 ps, at a
leaf buffer of clk_port's ungated register tree. The tree stage's setup
repair took the worst slack from -246.1 ps (the credit unit's root gate
enable) to +0.0 ps with placement parasitics,
against -16.2 ps for the tree of section 4. T7 has not been routed.

6 Trials T8 to T10
==================

In T7 the path to lane 0's latest leaf gate spends 59 ps in its leaf
buffer, which drives a 77 um wire from (86.9, 166.9) to (13.6, 142.3) um, and
40 ps in the level above it, so the builder's long unbuffered segments set
the insertion. T8 is T7 without the root-gate move and with the builder's
buffer distance set to 40 um (``-distance_between_buffers``). T9 sets it to
30 um and narrows the padding window to 45 ps. T10 is T8 with the 45 ps
window, which the design review (DR-19) asks for so that the routed skew
keeps room for the estimate-to-extracted shift of about 20 ps.

============ ========== ========== ========== ========== ======== =========
Trial        clk_core   clk_core   clk_port   clk_scan   Padding  Target
             latest ps  skew ps    latest ps  skew ps    cells
============ ========== ========== ========== ========== ======== =========
T7           375.9      61.5       368.2      66.7       19       fail
T8           358.5      60.6       348.2      69.5       6        fail
T9           414.5      72.6       348.2      123.8      3,101    fail
T10          358.5      46.0       348.2      69.5       753      fail
============ ========== ========== ========== ========== ======== =========

The figures are the clock target's (``make target-clocks FINAL_SPEF=none``,
slow corner). At 30 um the builder added levels (8 to 14 on clk_core, from
5 to 11), and one late branch drew 3,101 padding buffers, so 40 um is kept.
T10 is the flow's tree from the commit that adds this section: clk_cfg
(325.0 ps, 35.9 ps) and clk_port (348.2 ps, 54.4 ps) meet both limits at the
tree stage, and clk_core meets the skew limit and misses the insertion limit
by 8.5 ps. The shift clock's skew (69.5 ps) is the spread between clk_cfg's
earliest and clk_core's latest register. None of the trials has been routed.

7 T10 through the global route
==============================

T10 was taken on through the tree stage's repair, both hold stages and the
global-route stage (flow of commit 5cd6cd6, four threads), from the same
placement as run P11, whose flow has the tree of section 4. The figures
are clk_core setup at SS with the stage's own parasitics (placement after
the tree, global route after it), and hold with scan_en free.

=============================== ===================== =====================
Stage                           Run P11 (section 4)   T10
=============================== ===================== =====================
tree stage, after repair        -16.2 ps (-0.18 ns)   -3.7 ps (-0.01 ns)
hold stage                      -16.2 ps (-0.23 ns)   -3.7 ps (-0.01 ns)
global route, before repair     -73.3 ps              -90.1 ps
global route, after repair      -28.7 ps (-0.58 ns)   -8.2 ps (-0.06 ns)
hold after the global route     +8.6 ps               +9.1 ps
=============================== ===================== =====================

The tree buys most of the setup slack: in run P11's placement the worst
cross-lane path (lane 0's release-queue stamp to lane 1's output count) had
65 ps of clock skew against it. The clock target reads the same on the
global-route database as on the tree database (clk_core 358.5 ps, 46.0 ps),
since the estimate of the clock wires does not change. T10 has 2,206 gate
clones, 17 child balance buffers and 753 padding buffers. It has not been
detail-routed.

8 T10 routed
============

T10's global-route database was taken through the route and final stages
(flow of commit 5cd6cd6, ten threads), after
``scripts/salvage/plain_names.tcl`` had renamed the 36 cells and nets that
the tree stage had named with stray escapes before commit f378656. The
route stage took 68.5 minutes, peaked at 41.3 GB and ended with zero router
violations. The figures are extracted (final stage and ``make
target-clocks``), against run P11, whose figures are sign-off's.

=============================== ===================== =====================
Figure                          Run P11 (section 4)   T10 routed
=============================== ===================== =====================
clk_core latest, SS             393.4 ps              377.9 ps
clk_core skew, SS / FF          122.9 / 83.8 ps       72.5 / 73.1 ps
clk_cfg latest / skew, SS       345.6 / 48.9 ps       321.5 / 39.9 ps
clk_port latest / skew, SS      339.1 / 75.1 ps       332.6 / 52.2 ps
shift clock skew, SS / FF       129.4 / 83.8 ps       97.5 / 93.7 ps
clk_core setup, SS              -46.4 ps (167 ends)   -53.4 ps (240 ends)
clk_core setup TNS, SS          -2.03 ns              -3.21 ns
clk_core hold, FF (func)        -4.6 ps               -15.7 ps (75 ends)
design area                     20,156 um2            20,794 um2
=============================== ===================== =====================

clk_core now meets the skew limit at both corners after routing, and clk_cfg
and clk_port meet both limits. clk_core's insertion misses by 27.9 ps, and
the shift clock's skew, the spread from clk_cfg's earliest to clk_core's
latest register, misses by 17.5 ps. Routing added 19.4 ps to clk_core's
latest register and 26.5 ps to its skew over the estimate, against 4.3 ps
and 3.7 ps for the tree of section 4, so the padded, more uniform tree is
the more sensitive to the routed wires.

Setup is worse than the global-route stage promised (-8.2 ps). The worst
path, lane 1's corr[108] to the selection stage's pick_deb_q[13], launches
behind a leaf gate at 352.1 ps and is captured on a register of the root
gate's register tree at 282.5 ps, so 69.6 ps of the routed skew falls
against it. The next endpoints are clock-gate enables and the credit unit's
stage-two registers. ``signoff run --only
slack,clocks,electrical,parasitics`` on this layout read the same setup
figure, hold at FF of -15.7 ps from a flop to the SI pin of the next one
(75 endpoints in func, 89 in shift), 23 SE pins of cloned gates at up to
348.8 ps of slew (99 in run P11), parasitics on every net, and one clock
pin over the 60 ps slew limit at TT, a lockup latch's clock pin
(scan_lockup_0_0, 123.1 ps), where run P11 had 135. The other clock items
passed. No ECO was run on it.
