.. ===========================================================================
.. p15_scan_fixes.rst : runs P15 and P16, scan fixes after the tree
.. ===========================================================================

===========================================
Runs P15 and P16, scan fixes after the tree
===========================================

1 Causes on run P13's layout
============================

Run P13 missed the sign-off in three classes that only scan sees, and each
was traced on its routed layout before the change.

* Hold in shift at FF, -9.2 ps on 29 endpoints. 27 paths run from the
  ingress FIFO storage (clk_port tree) to lane 0's hash_desc (clk_core
  tree), and two from scan_in pins to their first flop. The shift hold stage
  had met them on placement estimates. A global route of run P13's layout
  read the worst of them at +13.7 ps, so routing moved it by 22.9 ps, mostly
  because the clk_port tree came out 21 ps earlier than its estimate. Paths
  on one tree moved far less.
* Data-pin slew at SS, 159 pins up to 467.2 ps. 50 were SE pins on two
  scan_en nets of 78 and 91 loads, and 109 were logic inputs on two
  functional nets of 97 and 104 loads (a decision FIFO read-pointer select
  and a lane's trunk configuration bit). Timing repair at the global-route
  stage had run after the electrical repair and left the functional nets at
  292 to 335 ps on their estimate. Routed, the nets with the most loads read
  13 to 57% more slew than their global-route estimate.
* Clock-pin slew at TT, 120.8 ps on scan_lockup_0_0/CLK, a lockup latch
  that the tree builder had left on an upper net of the clk_port register
  tree beside nine leaf buffers.

2 Change
========

Commit a1aad8b rewrote the hold_shift stage and added a second electrical
repair to the global-route stage, and commit bee3dd1 added a slew pass to
the swap stage (specification, sections 4.1 and 8.11).

* Each lockup latch on a net that drives tree buffers moves down to the
  leaf net of its nearest buffer.
* Each scan_en net with more than 24 loads gets a BUFx4f for each compact
  group of at most 24 loads. scan_en is constant in both modes, so no
  timed path changes.
* Shift hold is repaired on a global route of the placed cells, and the
  capture clock pin of every path that starts on another tree or at a
  scan input gets 25 ps of hold uncertainty on top of the SDC's 8 ps for
  the repair.
* After timing repair at the global-route stage, repair_design runs again
  with a 25% slew margin.
* The swap stage takes the driver of each net over the slew limit to SLVT
  where that lowers the net's worst pin by at least 1 ps.

3 Runs
======

Run P15 ran the hold_shift stage and later ones on run P13's hold database
at eight threads, the hold_shift to route stages at commit a1aad8b in a
scratch folder and the swap stage onward with ``make`` in a clean clone of
commit ef0f585, into which the earlier databases were copied. No script of
the stages up to hold changed after run P13, and the later commits up to
ef0f585 change only the swap stage, the bench, the views and documents.
Run P16 is ``make signoff`` of commit e4b2963 in a second clean clone on run
P15's final database. That commit changes only the pending list.

======= ========== =========================== ============================
Run     Commit     Stages                      Result
======= ========== =========================== ============================
P15     a1aad8b    hold_shift, grt, route      zero router violations
P15     ef0f585    swap, final, GDS, make      SIGNOFF FAIL, two stale
                   signoff                     pending rows (section 5)
P16     e4b2963    make signoff                SIGNOFF OPEN, 29 passed
======= ========== =========================== ============================

4 Stage figures
===============

The hold_shift stage moved one latch (scan_lockup_0_0, one level down),
split 502 scan_en nets with 1,422 buffers and marked 508 capture clock pins.

::

    hold_shift: 508 capture clock pins on paths between trees: clk_port>clk_core 207
      clk_core>clk_port 184 clk_core>clk_cfg 64 clk_cfg>clk_core 48 (and 5 from scan_in)
    [INFO RSZ-0046] Found 1657 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3787 hold buffers.

The stage took 40 minutes, against about 3 on placement estimates, since
each inserted buffer updates the global route. The table gives the figures
of each stage, with estimated parasitics up to the global route and
extracted ones after it.

============================ ================ ================ =============
Figure                       Run P13          Run P15          Source
============================ ================ ================ =============
hold_shift buffers           254              3,787            stage log
grt setup WNS, TNS           -6.2, -35 ps     -12.3, -94 ps    stage log
grt hold WNS (func)          +18.2 ps         +20.0 ps         stage log
shift hold at FF, grt        -10.4 ps         +11.6 ps         own check
routed setup WNS             -66.3 ps         -67.5 ps         swap stage
swap cells to SLVT           1,086            1,271            swap stage
setup after swap             +5.2 ps          +6.5 ps          swap stage
slew pins before the swap    160 (trial)      34 on 7 nets     swap stage
slew pins after the swap     159 (no pass)    13               swap stage
design area                  21,358 um2       21,753 um2       route stage
============================ ================ ================ =============

The own check is a scratch session, not part of the flow, that routes the
stage's database globally again and reads the shift SDC with scan_en free
and both corners loaded.

5 Sign-off
==========

Run P15's ``make signoff`` ended with every check passed but three:

::

    SIGNOFF FAIL tacora_trk (not signed off): 27 passed; failed: slack, clocks;
      open: electrical
    fail pending/hold/shift/FF: nothing fails under the pending row ... remove the row
    fail pending/slew/*/TT: nothing fails under the pending row ... remove the row
    fail slew/func/SS: 13 pins over; worst _132537_/B2 0.3287 ns (at most 0.32)

The slack and clocks groups failed only because the two misses that they
list as pending were gone: hold in shift at FF now reads +1.2 ps, and the
worst clock-pin slew at TT 53.7 ps. Commit e4b2963 removes the two rows,
and run P16 signs the same database off again:

::

    SIGNOFF OPEN tacora_trk (not signed off): 29 passed; open: electrical;
      not applicable: frozen, antenna, levels, record

Its figures equal run P15's, as the database is the same.

============================== =========================== ==========================
Figure                         Run P13                     Run P15
============================== =========================== ==========================
setup, worst over modes        +5.2 ps                     +6.5 ps (func SS)
hold, shift FF                 -9.2 ps, 29 endpoints       +1.2 ps
hold, func FF                  +0.5 ps                     +1.2 ps
clock-pin slew at TT           120.8 ps on 1 pin           53.7 ps, none over
data-pin slew at SS            159 pins, up to 467.2 ps    13 B2 pins, up to 328.7 ps
data-pin slew at TT and FF     120 and 123 pins            none
clk_core insertion (SS)        367.1 ps                    367.8 ps
shift skew SS / FF             88.1 / 80.7 ps              87.7 / 81.5 ps
hold-repair cells              4.61%                       5.66% (1,111.8 um2)
SLVT share                     6.80%                       6.79% (9,128 of 134,505)
static IR drop VSS / VDD       1.998% / 1.728%             2.00% / 1.73%
power at TT                    89.87 mW                    90.42 mW
mutants caught                 26 of 30, 16 of 20          29 of 30, 18 of 20
============================== =========================== ==========================

The 13 pins left are the B2 inputs of two groups of AOI gates on functional
nets, 1 to 9 ps over the limit at SS only. Their drivers are already as
fast as the swap allows, so the slew comes from the routed wire, which the
global-route estimate still reads low on the nets with the most loads.

6 Not done
==========

The cross-tree margin of 25 ps was set from one layout's measured shift and
was not tuned further. It added about 3,500 hold buffers over run P13, most
of them on paths of one tree that the global route read below the 20 ps
margin, so the hold-cell share rose by a point. The remaining slew pins
would need a new electrical repair with routed wires, which the ECO
stage's detailed route cannot give on this machine (record Run P10E). The
clock-tree misses (clk_core insertion and the shift clock's skew) were not
worked on in these runs.
