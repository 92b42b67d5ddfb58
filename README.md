# Tacora-TRK

Tacora-TRK is the exchange-based trunking and path-selection engine for one
16-port group of a 64-port 64GFC Fibre Channel switch. Two lookup lanes each
take one frame descriptor per core cycle, look the exchange up in a 4-way,
512-entry exchange table, pick a trunk member by binding, credit or static
hash, hold frames in a release queue until the member's deskew offset keeps
them in order, and send a 64-bit decision to the transmit side. One credit
table in three SRAM copies holds credit and deskew state for 16 trunks and
8 VCs. The block is one flat level, `tacora_trk`, on ASAP7 at 1.125 GHz,
with seven `fakeregfile_128x64` macros and three clocks (clk_core,
clk_cfg, clk_port) plus a scan shift mode.

![Layout](runs/layout.png)

The picture is the placed design of run P5 (record 'Run P5, SLVT cells in
placement repair'): logic in blue, flops in green, buffers in red, clock
gates in purple, the seven macros dark with their hold-buffer zones in
yellow, pins red on the edges. Lane 0 holds the north edge (xt0a, xt0b,
ct0), lane 1 the south edge, and ctu sits in the centre.

## Targets

The RTL is frozen at commit 8876bde (see below). The back-end figures come
from run P7 (record 'Run P7, cloned clock gates and macro pin access'),
made with the flow scripts of commit c832556 on that RTL. Nothing is signed off. No whole `signoff run` has
reached a verdict yet: the detailed route of run P7 reached zero violations
in its fourth try, whose filler step then stopped (DPL-0050, no filler for
the LVT implant), and the fifth try, with fillers of every flavour, was
running when these figures were written.

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 1.125 GHz, no negative slack at SS | -35.3 ps after the tree and the global route (TNS -0.49 ns), global-route parasitics; not yet extracted | run P7 |
| clk_cfg 562.5 MHz and clk_port 850 MHz, no negative slack at SS | not reported apart from clk_core yet; both met by more than 100 ps after placement (run P5) | run P7 |
| hold at FF in both modes | +9.4 ps at FF after hold repair, with scan_en free so that the shift paths are repaired too; global-route parasitics | run P7 |
| skew 80 ps or less within each domain | clk_core 123.0 ps at SS and 81.3 ps at FF (miss); clk_cfg 28.9, clk_port 54.4; clk_scan in shift 123.0 ps (miss) | target-clocks on the clock-tree database of run P7, placement parasitics |
| insertion delay 350 ps or less on every clock | clk_core 354.7 ps at SS (miss by 4.7 ps), clk_cfg 330.1, clk_port 318.7 | same |
| hold-repair cells at most 8% of standard-cell area | 2.44% (5,784 BUFx2, 421.7 um2) | target-hold on the global-route database of run P7 |
| idle power at most 15% of the workload's | 6.07% on the placed netlist (no tree, placement parasitics); not yet measured on the routed netlist | target-power, run P5 netlist |
| SLVT at most 35% of cells | 6.52% (7,622 of 116,869) | target-slvt, run P7 |
| outline near-square, 53% starting utilization | 172.8 x 172.8 um core, aspect 1.000, 53.0% at floorplan, 64.9% placed | target-outline, run P7 |
| static IR drop 2% per rail | not measured yet (sign-off ir) | |
| latency at most 13 core cycles | 10 cycles by design; the bench's port-level bound, which never under-estimates, reads at most 13 | bench, commit d915cb7 |
| 2 descriptors per clk_port cycle (desc_per_kcycle 2000) | 2000 over the 128-row sustained workload; 1998 over 64 rows (open) | bench runs workload and rows64, commit d915cb7 |
| about 50,000 cells | 106,426 at synthesis with ABC's buffers; 116,869 standard cells placed with the tree and repairs | run P4, run P7 |
| mutants: 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 | `signoff --only mutants`, commit d915cb7 |
| coverage 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, commit 4581d52, in CI |
| scan chains, every flop on one of eight | 19,156 flops on eight chains of 2,394 and 2,395, two lockup latches; the shift simulation passes every chain | tb/scan on the stitched netlist |
| flat timing | the design is one level, so flat timing is the sign-off timing (target-flat checks that the netlist has no hierarchy) | target-flat |

## RTL freeze

The RTL is frozen at commit 8876bde, the RTL of runs P4 to P7. No RTL change
was made in the first back-end pass: its misses are in the clock tree and
routing, and the remaining clk_core paths are listed under open points in
the specification. A later RTL change needs a reason from a report, a review
or a failing test, and the outline is fixed at 172.8 x 172.8 um
(flow/settings.tcl).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(synthesis), OpenROAD, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, Python 3, and Rumur for the protocol models (`make model`,
outside CI). The ASAP7 kit is read from the installed flow and never copied.

## Test command

    make ci

This runs, in order: the reference model's self-test; `signoff run
signoff/tacora_trk.toml --only lock,design,bench,mutants,coverage`; the
four-state check; the flow through scan-chain stitching (`make chains`),
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply; `signoff run --early` on the
stitched database; and the floorplan and scan check (`make
check-floorplan`, which also follows every chain from scan_in to scan_out)
on that database, together with a run that must fail on a damaged copy. It
ends with a line `N passed, M failed`. `.ci/run` calls it.

The whole sign-off is `make signoff`: the flow to the routed layout and its
GDS (`make final gds`), `signoff run signoff/tacora_trk.toml --record` in
both modes at both corners, and the project's own target scripts (`make
targets`: target-clocks, target-hold, target-slvt, target-outline,
target-flat, target-power and the scan shift simulation scan-sim), each of
which fails on a missing input. `make views` writes the hand-off views (LEF,
Liberty for each corner, netlist, SPEF and both SDCs).

Stages, each writing build/flow/STAGE.odb: `synth`, `floorplan`, `pdn`,
`scan`, `gpl`, `place`, `chains`, `cts`, `hold`, `grt`, `route`, `final`.
Other targets: `make model` (Murphi models), `make refmodel`, `make bench`,
`make mutants`, `make xcheck`, `make report`.

## Closed and open

Closed:

- Specification (doc/spec.rst), interface (doc/interface.rst) and the review
  table (doc/design_review.rst, DR-1 to DR-15).
- Murphi message and pipeline models (`make model`, outside CI), Python
  reference model with its self-test and the release-queue sizing
  (record 'Release-queue depth, model sweep', RQ_DEPTH 16).
- The full-size RTL of every unit, frozen; the self-checking bench (eleven
  runs, BENCH PASS in about 16 s), the four-state check in Icarus, and
  mutants and coverage in CI.
- Scan: eight chains stitched by location with lockup latches, checked in CI
  and shifted through by tb/scan (seen to fail on a tied-off and on swapped
  chains).
- Clock trees per domain with the root gates of the plan, leaf gates cloned
  and sized, macro clocks on their unit's tree, trees balanced to one mean
  latency; hold repair (2.44% of area); global routing without overflow.
- The target scripts and the GDS stream and hand-off views.

Open:

- The whole sign-off on the routed GDS in both modes, and the targets on the
  routed layout (idle power, clocks with extracted parasitics): not run yet.
- Clock skew and insertion delay: clk_core misses both (123.0 ps and 354.7 ps
  at SS, run P7, signoff/pending).
- clk_core setup: -35.3 ps at the global route (run P7).
- The `rtl` check of sign-off, run on the global-route database of run P7,
  found 1,016 registers whose next state differs from the RTL's and 2,748
  registers without a partner, while `equiv` against the synthesized netlist
  passed (6 of 6). The cause is not found yet.
- The floorplan places the macros half an M4 track off the routing grid; the
  route stage moves them onto it.
- The sustained rate over 64 rows is 1998 per 1000 clk_port cycles, below two
  per cycle, because deskew holds fill the release queues there
  (signoff/pending). The 128-row workload reaches 2000.
- The cell count, 106,426 at synthesis, is about twice the estimate and above
  the 100,000 of the limits file (whose size check allows 1.5 times that,
  buffers aside, and passes). Flops take a third of the area.
- `make -C model/murphi model-fault` fails on purpose: one seeded fault is
  caught only at a model size that exceeds the five-minute limit (spec
  section 9).
- Four mutants of each draw survive: a macro write clock and the sweep
  gate's clock inverted, a clock gate held open and a one-cycle limit shift
  cannot be seen at the ports; the bench's notes give each reason.
- CI on a clean clone ran its model, function (559 s) and four-state steps
  this session; its flow, early and floorplan steps were run separately on
  the stitched database (SIGNOFF PARTIAL, 60 of 60 floorplan items) but not
  end to end in one CI run after the move to the chains stage.
