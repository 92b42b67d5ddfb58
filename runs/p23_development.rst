.. ===========================================================================
.. p23_development.rst : run P23, the release 1.6 flow from an empty build
.. ===========================================================================

=====================================================
Run P23, the release 1.6 flow from an empty build
=====================================================

1 Purpose
=========

Release 1.6 adds spare-cell clusters for metal-only ECOs, routes the clock
trunks in the route stage in place of the clock trunk stage, gives each
macro a supply grid of its own, and aims at a ``make signoff`` that fits
in four hours. Run P23 is the development run of that flow: ``make`` from
an empty build folder in the working checkout, at eight threads, on a
machine with no database left from earlier runs. Its stage inputs are
those of commit 2c08821 up to the hold_shift stage and of commit 9c7beac
from the grt stage on. It is not the release run, and it was started
before the figures below were known.

2 Stages
========

The table gives each stage's time from make's log. The place and cts
stages overlapped a CI run of 19 minutes on the same machine (04:43 to
05:02), and the hold and hold_shift stages ran alone.

================ ========= ========= ==========================================
Stage            Run P23   Run P22   Note
================ ========= ========= ==========================================
synth            4.0       5.2
floorplan to gpl 8.5       9.2       gpl 6.6, with the spare clusters
chains, place    12.8      11.7      beside CI
cts              28.1      16.1      beside CI; tree built in 12 min
hold             8.4       5.7       734 hold buffers, +4.0% area
hold_shift       47.5      43.6      pin access 9.2 min, hold repair single-
                                     threaded for about 30 min
grt              stopped   27.3      see below, twice
================ ========= ========= ==========================================

The first grt stage was stopped after 66 minutes. Its first global route
of 137,094 nets took 3 min 19 s and ended with no overflow, the
electrical repair added 256 buffers in 93 nets, and the incremental
global route of the nets that legalization then touched ran single-threaded
maze routing for over 40 minutes, as a stack sample showed:

::

    #2  grt::FastRouteCore::mazeRouteMSMD(...)
    #3  grt::FastRouteCore::run()
    #4  grt::GlobalRouter::findRouting(...)
    #5  grt::GlobalRouter::updateDirtyRoutes(bool)
    #6  grt::GlobalRouter::endIncremental(bool)

Commit 9c7beac routes the design again whole after each repair and
legalization of the grt stage, and make then ran the grt stage again from
the hold_shift database. Its first global route took 3 min 47 s, but the
whole route after the electrical repair and legalization had not ended
either, again in FastRoute's maze routing, and the stage was stopped
after 86 minutes.

Copies of the grt stage's first steps were run on run P23's hold_shift
database at three threads, without the router's pin access, to find the
cause:

=================================================== =========== ===========
Copy                                                First route Second route
=================================================== =========== ===========
global route twice, nothing between                 3 min 47 s  2 min 33 s
route, electrical repair, legalization, route       3 min 38 s  over 30 min
the same with the 64 spare clusters removed first   3 min 55 s  5 min 37 s
the same with the four north-east clusters removed  3 min 47 s  7 min 2 s
the same with clusters (6, 6) and (7, 6) removed    3 min 17 s  5 min 23 s
the same with those two moved half a pitch south    3 min 16 s  over 21 min
the same with those two in place but untied         3 min 25 s  over 19 min
route, electrical repair, route                     3 min 43 s  3 min 6 s
route, legalization, route                          3 min 39 s  3 min 1 s
=================================================== =========== ===========

The electrical repair adds about 250 buffers in about 90 nets in every
copy, and the spare cells did not move between the gpl and hold_shift
databases. Repair alone and legalization alone leave the route fast, and
so does removing the clusters, or only the four at grid points (6, 6),
(6, 7), (7, 6) and (7, 7) in the north-east. A global route of the
hold_shift database stopped after two iterations puts its overflow in
that corner, east of ct0 and up to 15 um above its south edge (x 140 to
180 um, y 140 to 155 um), where lane 0's release queue and decision FIFO
sit, and after the repair and legalization the overflow left after five
iterations grows from 16 boxes to 297, most of them there. The corner is
close to the routing capacity, and the two clusters at (6, 6) and (7, 6),
whose rows (y = 141.2 um) lie in that band, take the room that
legalization needs for the repair buffers. Dropping them would leave the
corner beyond the ECO reach (about 65 um from the nearest other cluster
for the four), so commit dfce3d7 moves those two half a pitch south, to
y = 130.4 um, and the clusters at (6, 7) and (7, 7) keep the corner within
reach (CI's floorplan check on the new placement: 26.1 um at most). The
last copy in the table put the two moved clusters into the placed
hold_shift database, over the cells already there, before the repair, and
its second route had not ended after 21 minutes. That copy is not a fresh
placement, since legalization has to push the cells that the moved
clusters cover, so it neither confirms nor rules out the move, and only a
run from global placement on will show whether the move is enough. The
last copy kept the two clusters in place and cut the inputs of their
cells from the tie nets, and its second route had not ended after 19
minutes either, so their tie nets are not the cause. The route's time
swings from about 5 to over 30 minutes with small changes in that corner,
which points at the corner's routing capacity more than at any one
cluster, and the corner's capacity is what the next run must look at.

A copy of the hold_shift stage with a whole global route after its hold
repair, on run P23's hold database, legalized and routed again in 3
minutes after a repair of 27 minutes (one thread), and commit 9a8f0d7
takes that change into the stage.

Each stage from hold_shift to route also runs the router's pin access
(9.2 minutes at eight threads in hold_shift, 73 CPU minutes, and 10.5 in
grt), since legalization moves cells between them.

3 Spare cells
=============

The gpl stage placed the 64 clusters before global placement, each within
9.9 um of its grid point, and fixed them.

::

    spares: 64 clusters of 21 cells, 1344 cells, 150.2 um2, grid pitch 21.6 um against an ECO reach of 33.0 um

The floorplan check on the stitched database counts them by unit:

::

    PASS spare_clusters: 64 of 64 clusters complete with 21 cells each, 1344 spare cells, 150.2 um2
    PASS spare_ties: 0 faults
    PASS spare_reach: lane0: 56 clusters inside its box (3..173, 21..174 um), farthest cell 21.8 um from a cluster (reach 33.0 um)
    PASS spare_reach: lane1: 28 clusters inside its box (16..173, 1..94 um), farthest cell 21.5 um from a cluster (reach 33.0 um)
    PASS spare_reach: credit: 42 clusters inside its box (1..145, 44..174 um), farthest cell 23.9 um from a cluster (reach 33.0 um)
    PASS spare_reach: config: 24 clusters inside its box (1..128, 1..77 um), farthest cell 23.8 um from a cluster (reach 33.0 um)
    PASS spare_reach: fifos: 48 clusters inside its box (1..173, 41..174 um), farthest cell 22.1 um from a cluster (reach 33.0 um)
    74 passed, 0 failed

With tests/cases/spares_bad.tcl, which removes the clusters of the two
west columns and unties one gate input, the same check fails the counts,
the ties and all five units' reach (66 passed, 8 failed). The clusters are
still complete and tied on the hold_shift database. The early sign-off on
the gpl database passed 'constrained' (19 of 19 items) with the spare
flops' clocks tied low, and CI on commit 2c08821 passed its early sign-off
on the stitched database. Its check that must refuse a damaged floorplan
stopped early instead, because the damaged case took a spare flop off a
dont_touch tie net, and commit 15f83a7 mends the case.

4 Supply grid trials
====================

Each macro now has four M5 straps of each net and 12 stacks to M8, where
xt0a, xt1a and ctu had one strap and three stacks (counted on the pdn
database). OpenROAD's own drop analysis was run on the hold database with
the grid built again in each variant below, at the SS libraries, a
switching activity of 0.1 on every net, 3 mW on each macro and the whole
M9 layer as source. Its figures are not the sign-off's, which reads the
workload's power at TT and feeds the M9 pins, so they compare the variants
only.

============================================== ========= ========= ====================================
Grid                                           VDD mV    VSS mV    Worst node
============================================== ========= ========= ====================================
release 1.5: macros on the core straps         18.6      19.4      xt0a
macro straps (run P23)                         15.1      16.8      cells at the east core edge
and M9 straps centred (offset 9.1 um)          13.7      15.0      cells at the east core edge
and M9 at a pitch of 10.8 um                   13.3      14.4      cells at the east core edge
M9 centred and M5 straps centred (offset 2.7)  12.9      12.9      ct1
============================================== ========= ========= ====================================

The macro straps move the worst node off xt0a. The next one is a group of
cells in the last 5 um of the core's east edge, beyond the last M5 strap
pair (the M5 straps start 0.3 um from the west edge and end 4.8 um short
of the east one) and 15 um beyond the last M9 pair (which start 3.0 um
from the west edge). Centring both takes the worst drop 34% below
release 1.5's grid in this analysis, and applied to run P22's sign-off
figure of 14.0 mV on VSS that would be about 9.3 mV, or 1.33% of 0.7 V,
inside the block's share of 1.5%. Run P23 has the macro straps alone, so
its sign-off drop is expected near 1.73%. Doubling the M9 straps gains
little, so the next grid centres the M5 and M9 straps and keeps their
pitch.

5 What was not run
==================

The run was stopped in its grt stage, so the trunks routed in the route stage, the ECO stage in one
attempt, the sign-off of the spare cells (equivalence, gate-level
simulation, LVS, power and drop), the block's drop against its 1.5%
share, the hold-transition measurement and the stage times after
hold_shift were not measured, and none of them is claimed here. The
centred M5 and M9 straps, the hold_shift stage's whole route (commit
9a8f0d7) and the moved clusters (commit dfce3d7) came after the run's
pdn, gpl and hold_shift stages and have not run in a flow.

6 Outcome
=========

A ``make signoff`` of commit f7d3f91 from a clean checkout, at eight
threads, with the moved clusters of commit dfce3d7 in place, stopped in the
hold_shift stage: the global route after its hold repair ended in
congestion (GRT-0116), so no routed layout and no sign-off were made.
Commit 6d7a8f0 takes the flow of this run out of the project's flow, whose
stage scripts are release 1.5's again, and the spare cells, the macro grid,
the trunks in the route stage and the ECO stage's slew margin are open
items of the README.
