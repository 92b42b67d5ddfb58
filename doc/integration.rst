.. ===========================================================================
.. integration.rst : Tacora-TRK hand-off views and chip-level use
.. ===========================================================================

=============================
Tacora-TRK integration notes
=============================

Tacora-TRK (``tacora_trk``) selects a trunk member for every frame that leaves
one 16-port group of a 64-port 64GFC Fibre Channel switch, and the chip
carries four instances. It is one flat hardened block on ASAP7 with seven
``fakeregfile_128x64`` register files, timed at 1.125 GHz on clk_core at SS
(0.63 V, 100 C) with 5% OCV (Tacora-TRK specification, sections 2.1 and 8).
Ports, word formats and registers are given in the Tacora-TRK interface.

1 Clocks
========

The block has three functional clocks on their own pins and a shift clock
that the chip test controller drives on all three pins at once. Their
constraint values are listed below (Tacora-TRK specification, section 2.1).

========= ====== ============= ========== =========== ======== ======= ==============================
Clock     Mode   Pins          Period ps  Waveform ps Setup ps Hold ps Source
========= ====== ============= ========== =========== ======== ======= ==============================
clk_core  func   clk_core      888.8      0, 444.4    26.7     8.0     chip PLL
clk_cfg   func   clk_cfg       1777.6     0, 888.8    53.4     8.0     divide-by-2 of the core PLL
clk_port  func   clk_port      1176.4     0, 588.2    35.3     8.0     port-cluster PLL
clk_scan  shift  all three     10000      0, 5000     300      8.0     chip test controller
========= ====== ============= ========== =========== ======== ======= ==============================

Setup uncertainty is 3% of each period. Cell and net delays are derated by
0.95 early and 1.05 late, and those of the register files, which have only a
typical view, by 0.90 and 1.10.

clk_cfg is divided from the same PLL as clk_core. Every path between the two
is timed at the 2:1 ratio, captured one core period after launch, and hold is
checked at the common edge. The chip must therefore deliver clk_cfg
edge-aligned with clk_core at the block pins (Tacora-TRK specification,
section 2.2). clk_port is asynchronous to both, and every crossing to or from
it is handled inside the block (section 2.2).

1.1 Insertion delay
-------------------

The three functional trees are built to one mean register latency
(Tacora-TRK specification, section 4.1). The insertion delay seen at the top
level, taken as the mean clock arrival over the registers of each clock, is
listed below for run P26, ``make signoff`` of commit d6ffe23 from an empty
build (run P21 read the same). The mean arrivals are read in sessions of one
corner each, by ``make views``, and are the ones that the stand-alone SDCs
are written from. The limits are 350 ps of insertion delay and
80 ps of skew within each clock at SS (Tacora-TRK specification, section
4.2). The Liberty models already contain these delays in their arcs.
clk_core and clk_cfg must still reach the block pins edge-aligned, since
the paths between them are timed inside the block from aligned pins with
the trees' own latencies. The root delay that the ECO stage gives clk_cfg
for the shift skew, and the clock trunk stage's route of the clk_core and
clk_port trunks on M6 and M7, are part of those latencies (Tacora-TRK
specification, section 4.1), so a top level balances clk_cfg's pin to
clk_core's pin and not to the mean arrivals below.

========= ======== ======== ========
Clock     SS ps    TT ps    FF ps
========= ======== ======== ========
clk_core  281.9    219.2    186.9
clk_cfg   299.5    225.4    185.3
clk_port  296.4    229.4    193.6
clk_scan  285.7    221.2    187.5
========= ======== ======== ========

The latest register of each clock arrives later than the mean, and the
specification's limit of 350 ps applies to it. Section 7 gives the measured
latest arrivals and skews.

2 Port budgets
==============

Every port is registered at the block boundary, with at most a buffer between
pin and flop. The exceptions are ``dec{n}_ready``, ``cfg_bready`` and
``cfg_rready``, which act on their load without a pin register (Tacora-TRK
interface, sections 1 and 4.1). Every input except the three clocks drives a
single buffer beside its pin, a BUFx4 on scan_in and a BUFx2 elsewhere.

The budgets below are the external delays that the chip may use. They count
from the mean clock arrival at the block's registers of the port's clock, not
from the clock pin (Tacora-TRK specification, sections 2.5 and 8.5).

=================================================== ====== ======== ===== ======= =======
Interface                                           Edge   Clock    Dir   -max ps -min ps
=================================================== ====== ======== ===== ======= =======
Ingress descriptors (ing{n}_valid, ing{n}_data)     west   clk_port in    530     0
Credit returns (crd_valid, crd_data)                west   clk_port in    530     0
Ingress and credit ready (ing{n}_ready, crd_ready)  west   clk_port out   530     0
Member decisions (dec{n}_valid, dec{n}_data)        east   clk_port out   590     0
Decision ready (dec{n}_ready)                       east   clk_port in    470     0
AXI4-Lite inputs (cfg_*)                            south  clk_cfg  in    710     0
AXI4-Lite outputs (cfg_*)                           south  clk_cfg  out   710     0
Scan inputs (scan_in), shift only                   south  clk_scan in    3300    0
Scan outputs (scan_out), shift only                 south  clk_scan out   3300    0
=================================================== ====== ======== ===== ======= =======

The block was closed with a BUFx4_ASAP7_75t_R driving every input and a load
of 8 fF on every port.

2.1 Budgets in the standalone SDC
---------------------------------

The standalone SDCs define each clock at its pin, so every budget is written
relative to the pin edge. With L the mean register latency of the port's
clock at one corner of the final layout, each value is taken over SS, TT and
FF at the tighter bound, as below.

============== ===================== ==========================
Constraint     Written value         L taken over the corners
============== ===================== ==========================
input -max     budget + L            largest
input -min     0 + L                 smallest
output -max    budget - L            smallest
output -min    0 - L                 largest
============== ===================== ==========================

2.2 Exceptions
--------------

The paths below carry no budget. Each is bounded to one core period (888.8
ps) with ``set_max_delay -ignore_clock_latency``, and its hold check, which
has no meaning there, is removed for the reason given.

================================== ===== =============================================
Paths                              Mode  Reason
================================== ===== =============================================
rst_core_n, rst_cfg_n, rst_port_n  both  Asynchronous inputs that reach only the reset
                                         synchronizers. The bound lets every
                                         synchronizer see the release within one cycle
                                         of the others.
scan_in, scan_out                  func  The chains carry no data in func. The bound
                                         leaves no path untimed.
ing*, crd*, dec*, cfg_*            shift Every flop takes SI, so the functional ports
                                         carry no data.
clk_port to and from clk_core      func  Every crossing passes a Gray-pointer FIFO or a
                                         two-flop synchronizer. The bound keeps a Gray
                                         pointer from showing two counts at once and
                                         lets FIFO data settle before its pointer.
================================== ===== =============================================

Paths between clk_cfg and clk_core are timed and are not exceptions. scan_en
is held by case analysis in both modes (section 4).

3 Resets
========

Each domain has its own active-low reset input, asynchronous to every clock.
A three-flop ``tacora_reset_sync`` in every domain that the reset clears
turns it into a synchronous active-high reset, because the kit's scan flops
have no asynchronous reset (Tacora-TRK specification, section 3.1). The
synchronizer flops carry no reset themselves, so both the assertion and the
release reach the logic three edges of the domain's clock after the input
changes. The clock must run while the input is low.

Each reset must be held low for the time below (Tacora-TRK specification,
section 3.4).

=========== ================== ============== =================================
Reset       Synchronized in    Slowest clock  Minimum low
=========== ================== ============== =================================
rst_core_n  clk_core, clk_port clk_port       8 cycles (9.41 ns)
rst_port_n  clk_core, clk_port clk_port       8 cycles (9.41 ns)
rst_cfg_n   clk_cfg            clk_cfg        8 cycles (14.22 ns)
=========== ================== ============== =================================

The input must span two edges of the slowest clock that must see it, because
the first synchronizer flop may go metastable at one of them, and the root
clock gate and the synchronous clear then need one edge each, so three cycles
are enough and eight leave five cycles of margin.

While a domain's reset, or the reset of the far side of a FIFO, is in effect,
the ports behind it show ready 0 and valid 0 (Tacora-TRK interface, section
5.3). The link ports reach that state within six clk_port cycles after
rst_core_n or rst_port_n falls. When rst_core_n ends, the tables are cleared
over 128 core cycles, and ``ing{n}_ready`` and ``crd_ready`` stay 0 until the
sweep ends (Tacora-TRK specification, sections 3.2 and 3.3).

4 Scan
======

The block has full scan. In shift the chip test controller drives clk_scan at
100 MHz (10 ns period) on clk_core, clk_cfg and clk_port together. scan_en
selects SI on every scan flop and opens every clock gate, root or leaf,
through its test enable. The block has no internal clock mux (Tacora-TRK
specification, section 2.4). The chains are listed below, and their tester
budgets are given in section 2.

=============== =================================================================
Item            Value
=============== =================================================================
Chains          8, from scan_in[n] to scan_out[n]
Scan flops      20,096 SDFHx1, 2,512 in each chain (run P26)
Port buffers    BUFx4_ASAP7_75t_R at every scan_in and scan_out pin
Lockup latches  DLLx1_ASAP7_75t_R where a chain passes from one clock tree to
                another
Order           clk_port flops first, then clk_core and clk_cfg, each domain
                along a Hilbert curve over the core
=============== =================================================================

A lockup latch is clocked by the launching flop's clock and is transparent
while that clock is low. It adds no shift cycle and holds the launched bit
through the next rising edge on the far tree. The stages of every
synchronizer stay together in their own order, so no chain ends on a first
stage (Tacora-TRK specification, section 2.5). The order of every chain,
latches included, is written to the flow's ``reports/chain_order.txt``.

The chains invert. SDFHx1 has only a QN output, and the SI pin of each flop
takes the QN of the flop before it. The lockup latches and port buffers do
not invert, and ``scan_out[n]`` is driven by a BUFx4 from the QN of the last
flop of chain n. A bit shifted into a chain of L flops therefore leaves it L
cycles later, inverted when L is odd. A value captured in flop k, counted
from scan_in, leaves inverted when L - k is even. In func ``scan_out[n]``
follows the last flop and carries no meaning (Tacora-TRK interface, section
1).

scan_en is held by case analysis, at 1 in shift and at 0 in func, so it is a
static signal in both modes and the SDCs give it no budget. In the shift
timing models the case value sits on the scan flops' SE pins instead of the
port, because the timer passes no clock edge through a clock gate whose
test enable is held at 1 and would leave every gated register, and with
them the scan ports, untimed; the models therefore carry clock-gating arcs
from scan_en to the gates' test enables, which the top level may ignore
while scan_en is static. The scan_en tree is buffered to at most 24 loads
on a net, and every SE pin is within the slew limit at each corner (run
P21).

In shift the top level may skew the three clock pins against each other by
no more than the worst hold slack between the trees, since a pin that
arrives late delays its tree's capture against the others' launch. That
slack is 40.6 ps at FF in run P21's layout (clk_core to clk_port, an
ingress block synchronizer; clk_port to clk_core reads 45.5 ps), so the
pins are to arrive within 40 ps of each other in shift. The paths through
the lockup latches have half a shift period and set no bound.

5 Supply pins and power grid
============================

The block has one supply, VDD, and its ground, VSS. Both are LEF pins on the
M9 straps and ``pg_pin`` groups in each Liberty model, with the voltage of
that model's corner. The grid runs from the M9 straps down to the cell rails
on the layers below (Tacora-TRK specification, section 7).

====== ==================================== ======== ========== ======== =========
Layer  Use                                  Width um Spacing um Pitch um Offset um
====== ==================================== ======== ========== ======== =========
M1, M2 VDD and VSS rails along every row    0.018               0.54     0
M4     macro supply pins, joined to M5
M5     straps                               0.12     0.072      5.40     0.300
M6     straps                               0.288    0.096      5.40     0.513
M7     signals, crossed by M5 to M8 vias
M8     power straps                         1.20     1.00       10.80    1.850
M9     power straps, block supply pins      1.20     1.00       21.60    3.000
====== ==================================== ======== ========== ======== =========

The static drop limit is 2% of the supply on each rail, with 3 mW for each
register file at full activity (Tacora-TRK specification, section 7). The
block's own drop from its M9 pins to the cell rails is 1.73% on VDD
and 2.00% (1.9986%) on VSS in run P26 (as in run P21), with ideal supplies
at the M9 pins.
The drop of the chip grid down to the M9 pins adds to these figures, and
the block leaves it nothing on VSS. The specification shares the 2%: the
chip grid may drop 0.5% (3.5 mV at TT) from the bumps to the block's M9
pins, and the block keeps 1.5% from its pins to the cell rails (Tacora-TRK
specification, section 7). The block misses its share on both rails.

6 Views
=======

The views below are built from the final layout by ``make views`` and ``make
gds``. The abstract and the Liberty models are also committed in ``views/``,
and the sign-off holds them equal to the views rebuilt from the layout.

======================= ================================================ =========
View                    Files                                            Kept
======================= ================================================ =========
Abstract (LEF)          tacora_trk.lef                                   committed
Timing models (Liberty) tacora_trk_func_ss.lib, tacora_trk_func_tt.lib,  committed
                        tacora_trk_func_ff.lib, tacora_trk_shift_ss.lib,
                        tacora_trk_shift_tt.lib, tacora_trk_shift_ff.lib
Netlist                 tacora_trk.v                                     built
Parasitics (SPEF)       tacora_trk_ss.spef, tacora_trk_tt.spef,          built
                        tacora_trk_ff.spef
Constraints (SDC)       tacora_trk_func.sdc, tacora_trk_shift.sdc        built
Layout (GDS)            final.gds                                        built
======================= ================================================ =========

6.1 Abstract
------------

The abstract is a BLOCK of 175.014 x 174.96 um, the 172.8 um square core
with a margin of 1.08 um on every side and the width rounded up to the
placement site. M1 to M7 are obstructed over the extent of
their shapes, so the chip routes to the block only at its pins. M8 and M9
hold only the power grid, and M8 is obstructed by its straps alone. The 523
signal pins are placed by edge as below, each span given as a share of the
edge from its south end (west and east) or its west end (south).

====== ========================================================== ===== =====
Edge   Ports and spans                                            Layer Pins
====== ========================================================== ===== =====
west   ing1 0.03 to 0.33, crd 0.40 to 0.60, ing0 0.67 to 0.97     M4    262
east   dec1 0.05 to 0.45, dec0 0.55 to 0.95                       M4    132
south  cfg 0.25 to 0.48, clocks 0.49 to 0.51, resets 0.52 to      M5    129
       0.55, scan 0.57 to 0.75
north  none                                                             0
====== ========================================================== ===== =====

6.2 Timing models
-----------------

Each library is named as its file and holds the cell ``tacora_trk``. Each
model is written from the routed layout and its SPEF with propagated clocks,
in a session that reads only its own corner's cell libraries, because with
several corners loaded every model got the slow corner's clock-to-output
delays. In shift the case value of scan_en is moved to the scan flops' SE
pins (section 4), and each model carries an arc on every port that its
mode's SDC gives a budget, apart from the 39 ports that no timing path
reaches. The mode's SDC is read without its ``set_driving_cell`` lines,
because the chip drives the ports with its own cells and a driver kept in the
model would count twice. The supply ports are written as ``pg_pin`` groups
with the corner's ``voltage_map``.

6.3 Netlist and parasitics
--------------------------

``tacora_trk.v`` is the final netlist, one flat module with the scan chains,
lockup latches, clock trees and repair buffers in place. Taps and fillers
have supply pins only and are left out. The SPEF comes from the routed
layout, one file for each corner. The ASAP7 kit has one set of extraction
rules, so the three files hold the same extraction.

6.4 Constraints
---------------

``tacora_trk_func.sdc`` and ``tacora_trk_shift.sdc`` stand alone and source
nothing. Each holds the mode's clocks, set propagated, with the
uncertainties, derates, drive, load, case analysis on scan_en and exceptions
of sections 1 and 2. The port budgets are written as in section 2.1, and a
comment lists the mean register arrival of every clock at each corner that
the delays were written from.

6.5 Layout and macros
---------------------

``final.gds`` holds every standard cell with its layout. The kit has no
layout for ``fakeregfile_128x64``, so its cell is empty in the GDS, and the
seven instances are references to that empty cell. The register files are
1R1W, 128 words of 64 bits, 8.36 x 33.6 um, with their signal and supply pins
on M4 (Tacora-TRK specification, section 5). Each has a halo of 1.08 um. They
are placed as below (Tacora-TRK specification, section 6.3).

======== =========================== ====== ============
Instance Table                       Edge   Orientation
======== =========================== ====== ============
xt0a     lane 0 exchange, ways 0, 1  north  MY
xt0b     lane 0 exchange, ways 2, 3  north  R0
ct0      lane 0 credit copy          north  R0
xt1a     lane 1 exchange, ways 0, 1  south  MY
xt1b     lane 1 exchange, ways 2, 3  south  R0
ct1      lane 1 credit copy          south  R0
ctu      credit copy for returns     centre R0
======== =========================== ====== ============

7 Measured figures
==================

The figures below were measured on the routed layout of run P26, ``make
signoff`` of commit d6ffe23 from an empty build, in both modes at every
corner that the sign-off checks. Runs P21 and P22 read the same figures. The hold
figure is the area of hold-repair cells as a share of the standard-cell area.
The power figure is the standard-cell power with the clocks running and no
traffic, as a share of that under the sustained workload, read at SS (run
P26, as run P24), with the TT figure beside it.
Figures that pass through the register files rest on their typical view and
are estimates.

====================== ======================= ============ =====================================
Figure                 Measured                Limit        Limit from
====================== ======================= ============ =====================================
Hold-repair cell area  5.66%                   8%           Tacora-TRK specification, section 8.9
Idle to workload power 11.37% at SS, 7.51% TT  15% at SS    Idle-power check, section 1
Sign-off verdict       SIGNOFF PASS (P26)      SIGNOFF PASS
====================== ======================= ============ =====================================

The clock trees measure as below at SS with extracted parasitics
(target-clocks). The latest register of clk_core sets the insertion delay.

========= ============== ============== ========== ==========
Clock     Earliest ps    Latest ps      Skew ps    Sinks
========= ============== ============== ========== ==========
clk_core  281.3          341.8          60.5       15,335
clk_cfg   294.7          337.5          42.8       2,310
clk_port  285.5          338.9          53.4       2,467
clk_scan  281.3          341.8          60.5       20,112
========= ============== ============== ========== ==========

8 Open items
============

The sign-off of run P26 passed, and the block meets its targets there but
for the throughput item and the block's share of the static drop below,
which target scripts of the project judge (Tacora-TRK specification,
sections 8.8 and 7).

* The rate of two descriptors per clk_port cycle holds over 128 rows, but
  ready falls over 64 rows (1.13 descriptors in 10,000 port cycles) and
  under runs of frames of one exchange (89.9 in 10,000 for a mean run of 2,
  555.8 for 3), at RQ_DEPTH 20 (run W1 of the run record Sustained rate over
  many seeds). The ingress side holds a refused descriptor until ready, as
  the link protocol requires.

* The worst data pin at SS reads 317.7 ps of slew against 320 ps, and the
  worst hold slack is +1.4 ps at FF.
* The static drop on VSS is 1.9986%, within 0.002 points of the 2% limit,
  with ideal supplies at the M9 pins, and above the block's 1.5% share of
  it. The chip grid adds to it.
* The block's hold figures hold for the SDC's driving cell (BUFx4) at the
  clock pins. Hold at FF with the slower transition that a top-level tree
  may deliver is not given here: ``make hold-transition`` reads it, but on
  run P24's database its func figure did not equal the sign-off's, so its
  timing set-up is not yet the sign-off's.
