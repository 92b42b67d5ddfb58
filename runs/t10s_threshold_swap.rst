.. ===========================================================================
.. t10s_threshold_swap.rst : threshold swap on the routed T10 layout
.. ===========================================================================

===================================================
Trial T10S, threshold swap on the routed T10 layout
===================================================

1 Cause and fix
===============

The routed T10 layout (record Clock-tree trials, section 8) misses setup by
53.4 ps at SS on 240 endpoints, most of it from routed clock skew against
the worst paths. The ECO stage can repair such misses at the global route,
but its detailed route does not fit in memory (record Run P10E, ECO on the
routed layout of run P10), so it stays out of the chain.

RVT, LVT and SLVT cells of the kit share their footprint, pins and pin
shapes, and differ only in their threshold implant layers. A cell can
therefore take its SLVT twin on the routed layout without any new wire, and
the extracted parasitics stay valid. The swap stage (flow/swap.tcl, between
route and final) extracts the routed layout, takes every cell of each setup
path at SS below its target to SLVT, with the clock tree, clock gates,
lockup latches and macros left out, and undoes any swap on a hold path that
ends worse than the worst hold slack before the stage. Repair at the earlier
stages already mixes the three flavours next to each other with fillers of
any flavour, and run P11's GDS passed the kit's deck, so the swap adds no
new kind of neighbour.

2 Run
=====

The stage ran twice on a copy of the routed T10 database at four threads,
with its setup target at 0 ps. The flow now uses a target of 5 ps, since
sign-off extracts the layout again, and has not yet run at that target. The
first version skipped register-file inputs when it looked for swapped cells
on new hold misses, and ended at -17.6 ps of hold on a path from a swapped
flop into a register-file input. The second follows such paths into the
macro.

=============================== ========== ================ ================
Figure (swap stage, extracted)  Before     First version    Second version
=============================== ========== ================ ================
setup WNS at SS                 -53.4 ps   +1.0 ps          +1.0 ps
setup TNS at SS                 -3.21 ns   0                0
hold WNS, scan_en free          -15.7 ps   -17.6 ps         -15.8 ps
swaps undone for hold           --         0                1
cells taken to SLVT             --         897              896
=============================== ========== ================ ================

One round took the 1,103 cells of the 240 failing paths, of which 897 were
RVT or LVT.

The final stage and the GDS stream were run on the first version's
database, and ``signoff run --only
slack,clocks,electrical,parasitics,drc,placement`` judged it.

=============================== ================= ==================
Figure (sign-off)               Routed T10        First version
=============================== ================= ==================
setup func SS                   -53.4 ps          met
hold func FF                    -15.7 ps          -17.6 ps (96 ends)
SE pins over the slew limit     23                19
clock-pin slew at TT            1 pin             1 pin
kit DRC deck                    not run           passed
=============================== ================= ==================

The deck passed on the swapped GDS, so the new SLVT neighbours break no
implant rule. Clock-pin slew is unchanged, as the clock tree was left out.
Sign-off's setup slack was +1.0 ps, equal to the stage's own reading.

3 Slew
======

A swap of the driver of each net over the slew limit to SLVT was tried as
well, on the net that drives the SE pins of the cloned gates of the credit
unit (a BUFx16f with 90 loads). It took one driver and left 19 pins over,
since the slew at the far pins comes from the wire, so it was dropped. The
SE slew misses need the net split, which needs new wires.
