.. ===========================================================================
.. p10e_eco_trial.rst : timing ECO on the routed layout of run P10
.. ===========================================================================

===============================================
Run P10E, ECO on the routed layout of run P10
===============================================

1 Run
=====

The ECO stage (flow/eco.tcl, ``make eco``) was run on a copy of run P10's
routed database at eight threads, alone on the machine apart from run P10's
own sign-off. It extracts the layout, repairs on global-route parasitics,
legalizes only the cells that repair changed, removes the wires of their
nets, routes those nets globally and then runs the detailed router.

2 Repair
========

Three ways of repairing on the routed database were tried on run P9's
layout before this run, and two failed.

============================================== ==============================
Parasitics during repair                       Result
============================================== ==============================
extracted, with an incremental global route    RSZ-0074, no route tree for a
                                               43-pin net
placement estimate, extracted read over it     EST-0104, inconsistent
                                               parasitics state
extracted alone                                crash in the global router's
                                               callbacks on the first resize
fresh global route of the routed placement     repaired (this run)
============================================== ==============================

The figures of the repair on run P10's layout are below. The margin adds
the measured gap between the global-route and the extracted worst slack
(7.4 ps) to 5 ps.

=============================== ================= ==================
Figure                          Before            After repair
=============================== ================= ==================
setup WNS, extracted            -48.2 ps          not reached
setup TNS, extracted            -1.93 ns          not reached
setup WNS, global route         -40.8 ps          -2.9 ps (24 ends)
hold WNS, global route, FF      -2.0 ps           +5.1 ps
=============================== ================= ==================

Repair resized 850 cells (717 by threshold voltage, 133 up), inserted 79
setup buffers and 31 hold buffers, swapped pins on 156 cells and fixed two
slew violations. Legalization moved 811 cells, and 2,486 nets lost their
wires.

3 Detailed route
================

The detailed router assigned tracks to every net (557,401 vertical and
398,376 horizontal wires), not only to the 2,486 open ones, because the
fresh global route had given every net new guides. It reached 20% of its
first pass with no violation, while the session's memory grew to 45 GB of
the machine's 47. The first attempt was killed by the kernel when run P10's
sign-off ran beside it (34.8 GB at that moment), and the second was stopped
at 45 GB. No routed ECO database exists, so the after-figures on extracted
parasitics and sign-off were not reached.

4 Consequence
=============

The ECO stage stays out of the chain to the final stage (``make signoff``
runs as in run P10), and ``make eco`` builds it alone. The next attempt
writes the repaired database with its guides and runs the detailed route
in a session of its own, which held run P10's full route at 38 GB, and
keeps the guides of untouched nets as their routed wires.

5 Guides on the rerouted nets only
==================================

The ECO stage now clears the guides of every net that keeps its wires, so
that the detailed router sees guides only on the nets that lost theirs. It
was tried on run P10's routed layout, with the repair of section 2 written
to a database and the detailed route in a session of its own.

============================== ===================== =====================
Figure                         With every guide      Rerouted nets only
============================== ===================== =====================
nets with guides               every net             2,486
track assignment               557,401 + 398,376     20,668 + 14,256
                               wires                 wires
first pass at 10%              22.3 GB               19.2 GB, 18.4 GB
first pass at 20%              36.7 GB               33.7 GB
session stopped at             45 GB                 33.2 GB (6 and 4
                                                     threads)
============================== ===================== =====================

The router now leaves the other nets alone, but its first pass still grows
as fast as a full route, because it builds a worker for every region of the
die whether or not the region holds a rerouted net. A second try with
MALLOC_ARENA_MAX=2 at four threads read 18.4 GB at 10%, so the memory is
live data and not allocator slack. Both tries were stopped by the memory
guard while run P11 ran beside them, so neither finished. The ECO stage
stays outside the chain to the final stage: alone on the machine it would
need about as much memory as the 38 GB full route or more, and that has not
been shown to fit.
