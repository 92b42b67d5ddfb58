.. ===========================================================================
.. p24_idle_ss.rst : release 1.5 rebuilt for the idle-power ratio at SS
.. ===========================================================================

=========================
Run P24, idle power at SS
=========================

1 Run
=====

The idle-power target holds at SS, and the signed-off layout of release 1.5
(run P22) had been measured at TT only. No database of run P22 was left on
the machine, so run P24 is `make final` of commit 627afd0 in a clean work
tree with an empty build folder, at eight threads, and the idle-power check
of commit 6652b71, which judges the ratio at SS and prints TT beside it, was
run on its final netlist and SPEF.

.. code-block:: sh

   make final                                    # work tree of commit 627afd0
   make target-power NETLIST=.../final.v SPEF=.../final.spef POWER_JOBS=12

The stages took 288 minutes, against the same stages of run P22, as below.

================ ========= =========
Stage            P24 min   P22 min
================ ========= =========
synth            4.0       5.2
floorplan to gpl 7.6       9.2
chains, place    10.8      11.7
cts              15.3      16.1
hold             5.7       5.7
hold_shift       27.7      43.6
grt              21.6      27.3
route            90.5      98.7
eco              73.5      75.0
clock_trunks     20.6      20.8
swap             7.4       7.7
final            3.4       3.4
================ ========= =========

Every figure that the stages print equals run P22's: 3,787 hold buffers in
hold_shift, a design area of 21,753 um2 and zero violations after route, the
eco stage's three attempts stopping on the same nets, the trunks' wires by
layer, and the swap stage's summary.

::

    [INFO RSZ-0032] Inserted 3787 hold buffers.
    Design area 21753 um^2 73% utilization.
    clock_trunks: clk_core_trunk_net29701 after: wire M3 0.6 um, M4 0.6 um, M5 1.3 um, M6 30.0 um, M7 107.7 um
    swap before: setup WNS -67.5 ps TNS -4996.3 ps, hold WNS 3.8 ps
    swap: 1313 cells taken to SLVT, and 18 clock gates
    swap after: setup WNS 5.4 ps TNS 0.0 ps, hold WNS 1.4 ps

2 Idle power
============

The check ran in 735 s (the simulator build 408 s at 12 jobs) and passed.
Its TT figures equal run P22's, which shows that the netlist, parasitics and
windows are those of the signed-off layout, and at SS the ratio is 11.37%
against the limit of 15%.

::

    window     corner       ns   cells mW   macro mW           annotated pins
    workload   SS        11760     57.746     43.327    481289 of 481289    100.0%
    workload   TT        11760     66.872     43.327    481289 of 481289    100.0%
    idle       SS         2352      6.568      0.969    481289 of 481289    100.0%
    idle       TT         2352      5.021      0.969    481289 of 481289    100.0%

    SS ratio                             11.37 %  (judged)
    TT ratio                              7.51 %  (not judged)
    limit at SS                            15.00 %
    PASS

From TT to SS the idle standard-cell power rises from 5.021 to 6.568 mW,
since leakage grows at 100 C, while the workload's falls from 66.872 to
57.746 mW with the lower supply, so the ratio rises by half. The macro
figures come from the register files' typical view at both corners and are
left out of the ratio.

`make hold-transition` was also run on this final database (commit
6d0006b). Its worst hold at FF did not change from the SDC's driving cell
to 120 ps at the clock pins, in either mode (func 12.5 ps, shift 1.4 ps),
but its func figure does not equal the sign-off's +1.4 ps at FF, so the
script's timing set-up differs from the sign-off's and its figures are not
used.

3 Not run
=========

The GDS, the views and the sign-off were not run on this build, since the
stages reproduce run P22's figures, and run P22's sign-off stands. No
database was compared byte for byte with run P22's, which are not on the
machine.
