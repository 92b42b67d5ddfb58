.. ===========================================================================
.. p11_present_flow.rst : make signoff on the flow of commit 6545f13
.. ===========================================================================

==============================================
Run P11, the trunk tree and RQ_DEPTH 20 routed
==============================================

1 Run
=====

Run P11 is ``make signoff`` in a clean checkout of commit 6545f13 at eight
threads: the trunk tree of trial T4 (record 'Clock-tree trials', section
4), the macros on the M4 grid, the chains stitched before the place stage
and the RTL with RQ_DEPTH 20. The route stage ended with zero router violations
after 86 minutes, and the final stage then stopped reading its own SPEF:

::

    [ERROR STA-1670] build/flow/final.spef line 115575, syntax error

The five subtree balance buffers and their nets were named from root gate
names with escaped brackets (``g_lane_gate\_1\__u_gate_u_icg_subtree_0_0``),
and the reader refuses a backslash before an underscore. The routed
database was repaired by ``scripts/salvage/plain_names.tcl``, which renamed
those 10 objects and nothing else, and ``make signoff`` was started again in
the same checkout, from the final stage on. The names are now made without
escapes (commit f378656), and every stage refuses such a name before it
writes its database (FLW 709; it passes on run P10's final database and
fails on 10 names of run P11's routed one).

2 Verdict
=========

``signoff run`` ended SIGNOFF OPEN, not signed off: 25 checks passed, and
slack, clocks and electrical are open with rows in signoff/pending.

================================ ============================= =============================
Figure                           Run P10                       Run P11
================================ ============================= =============================
setup, clk_core, SS              -48.2 ps (155 ends, -1.93 ns) -46.4 ps (167 ends, -2.03 ns)
setup at the global-route stage  -6.6 ps                       -28.7 ps
hold, func, FF                   -9.1 ps (flop to SI)          -4.6 ps (4 ends, ctu waddr_in)
hold, shift, FF                  -12.4 ps (scan_in[7])         -4.6 ps (the same 4 ends)
data pin slew, SS                335.6 ps (10 pins)            348.3 ps (99 SE pins)
clock pin slew, TT               164.4 ps (98 pins)            132.8 ps (135 pins)
clk_core skew, SS / FF           124.3 / 104.2 ps              122.9 / 83.8 ps
clk_core insertion, SS           452.7 ps                      393.4 ps
clk_cfg insertion / skew, SS     394.8 / 37.1 ps               345.6 / 48.9 ps
clk_port insertion / skew, SS    410.9 / 64.8 ps               339.1 / 75.1 ps
static IR drop, VSS / VDD        1.77 / 1.70%                  1.77 / 1.70%
power, TT                        77.24 mW                      77.24 mW
hold cells                       1.92%                         1.84%
SLVT cells                       5.11%                         6.29%
standard cells                   116,714                       120,248
================================ ============================= =============================

3 Findings
==========

The routed tree reads within 4.3 ps of its tree-stage estimate (clk_core
393.4 ps against 397.7 ps, skew 122.9 ps against 126.6 ps), so the M5 wire
estimate holds for this tree. clk_cfg and clk_port now meet both clock
limits. clk_core misses both.

The worst setup path runs from lane 1's lookup register look[107] to the
selection stage's corr_sample_q[11], and its clock skew is against it: the
launch clock arrives at 334.8 ps behind one leaf gate and the capture clock
at 276.0 ps behind another of the same root gate, 58.8 ps apart. Run P10's
loss between the global-route stage and extraction (41.6 ps) fell to 17.7
ps, now that the route stage no longer moves the macros. The tree of trial
T10 took the global-route stage from -28.7 to -8.2 ps on the same
placement (record 'Clock-tree trials', section 7), and has not been routed.

The flop-to-SI and scan_in hold misses of run P10 are gone. The four hold
misses left end on the ctu macro's write address (-4.6 ps at FF), an input
with 50 ps of hold. The SE pins of 99 cloned leaf gates reach 348.3 ps of
slew at SS against 320 ps, where run P10 had 10 data pins over: the test
enables of the clones are repaired at the tree and global-route stages on
estimated wires and come out slower once routed.

Power and IR drop read the same as in run P10 to the last digit shown,
although the netlist differs (RQ_DEPTH 20, 3,534 more cells). The power
check's activity source was not examined, so the equality is listed and
not explained.
