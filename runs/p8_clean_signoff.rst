.. ===========================================================================
.. p8_clean_signoff.rst : make signoff from a clean checkout of e1bc59d
.. ===========================================================================

===============================================
Run P8, make signoff from a clean checkout
===============================================

1 Run
=====

Run P8 is ``make signoff`` in a fresh clone of commit e1bc59d, with an empty
build folder, the flow scripts of run P7 and the RTL frozen at 8876bde. It
ran synthesis, every flow stage, the GDS stream, the whole ``signoff run``
with ``--record`` and the target scripts in one make call at eight threads.
Another run shared the machine from the clock-tree stage on, so the stage
times below are longer than on an idle machine. The make process was held
(SIGSTOP) for about an hour after the final stage, while the detailed route
of run P9 took the memory, and then continued.

======================== ============
Stage                    Time
======================== ============
synthesis                4.1 min
floorplan to chains      21.6 min
clock tree               18.8 min
hold                     5.2 min
global route             28.2 min
detailed route and fill  89.6 min
final                    2.9 min
======================== ============

The detailed route ended with zero violations after its iterations (peak
37.9 GB at eight threads). The final stage's own timing report, with the
extracted parasitics, is given below.

========== ======== ========= ========= =========
Group      SS setup FF setup  SS hold   FF hold
========== ======== ========= ========= =========
clk_core   -65.7 ps +217.6 ps +20.9 ps  -3.6 ps
clk_cfg    +67.4 ps +269.3 ps +36.9 ps  +9.5 ps
clk_port   +110.6   +437.3    +19.3 ps  +4.6 ps
path delay +502.6   +702.1    --        --
========== ======== ========= ========= =========

The clk_core setup miss covers 85 endpoints (TNS -1.72 ns). The global route
had ended at -25.8 ps (TNS -0.30 ns) and +7.2 ps of hold. The clock tree is
that of run P7 (174 clones of 32 registers at most), so the figures repeat
run P7 within the spread of a new synthesis and placement.

2 Sign-off
==========

The whole ``signoff run`` on the routed GDS, in both modes at every corner,
ended as follows::

   SIGNOFF FAIL tacora_trk (not signed off): 22 passed; failed: electrical;
   open: rtl, ir, drc, slack, clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The misses are those of run P7, with its pending rows, at figures of the same
order: setup -65.7 ps on clk_core at SS (85 endpoints), hold -3.6 ps in func
at FF and -55.2 ps in shift at FF, clock-pin slew up to 216.4 ps at TT (3,595
pins), static drop 2.80% on VSS, 144 DRC markers in the three rules of run P7
and 3,771 registers in the rtl check. gatesim (22 of 22), power, lvs and
routing passed. electrical failed on 111 pins at SS over the 320 ps slew
limit, data pins this time rather than the two gate enables of the pending
row. The target scripts then gave clk_core skew 197.5 ps and insertion 511.9 ps
at SS (FAIL), hold cells 2.60% of the standard-cell area, SLVT 5.90% of the
cells, idle power 9.61% of the workload's, and a shift simulation that
passed every chain. The make call took 326 minutes, the hour of its hold
included, and ended with make's error exit. The verdict and the misses were
the input of run P9 (record 'Run P9,
compact leaf gates, hold in shift and a finer grid'), which replaces this
run's figures in the README.

