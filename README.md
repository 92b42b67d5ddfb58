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

The picture is the routed layout of run P7, drawn from its GDS (metal M2
to M9): the M8 and M9 supply straps cross the die, the M5 and M6 straps run
beneath them, and the signal wires are densest around the lane logic. Lane 0
holds the north edge (xt0a, xt0b, ct0), lane 1 the south edge, and ctu sits
in the centre. The register-file macros have no layout in the kit and show
as their outlines only.

## Targets

The RTL is frozen at commit 8876bde (see below). The back-end figures come
from run P7 (record 'Run P7, cloned clock gates and macro pin access'),
made on that RTL with the flow scripts as they stand at commit 233c4d0, stage
by stage in one build folder (the record lists two one-off renames applied
to its global-route database). Nothing is signed off. The whole `signoff run` on the routed GDS of
run P7 in both modes ended SIGNOFF FAIL: 20 checks passed, and gatesim,
rtl, power, ir, drc, slack, clocks and electrical failed.
gatesim, power and ir had stopped on a
check of the bench that held scan_out at 0, which is true of the RTL only;
with that check removed, a run of bench, gatesim, power and ir on the same
layout passed the first three (gatesim 22 of 22, power 74.3 mW) and failed
ir (2.79%). Every miss has a row in signoff/pending with its figure (record
'Run P7, cloned clock gates and macro pin access', sections 5 and 6).

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 1.125 GHz, no negative slack at SS | -56.1 ps (94 endpoints, TNS -1.69 ns), extracted (miss) | signoff slack, run P7 |
| clk_cfg 562.5 MHz and clk_port 850 MHz, no negative slack at SS | +84.2 ps and +95.3 ps, extracted | final stage, run P7 |
| hold in both modes at every corner | func -9.9 ps at FF (7 endpoints); shift -22.0 to -29.7 ps on the crd FIFO pointer crossing (miss) | signoff slack, run P7 |
| skew 80 ps or less within each domain | clk_core 172.9 ps at SS and 132.2 ps at FF (miss); clk_cfg 45.3, clk_port 63.4; clk_scan in shift 172.9 ps (miss) | target-clocks on the routed layout of run P7, extracted |
| insertion delay 350 ps or less on every clock | clk_core 475.0, clk_cfg 385.2, clk_port 408.6 ps at SS (miss); clock-pin slew up to 245.7 ps at TT against sign-off's 60 ps | same, and signoff clocks |
| hold-repair cells at most 8% of standard-cell area | 2.44% (5,784 BUFx2, 421.7 um2) | target-hold on the routed layout of run P7 |
| idle power at most 15% of the workload's | 9.66% (3.981 mW idle against 41.203 mW in the sustained workload, standard cells, TT, extracted) | target-power on the routed netlist of run P7 |
| SLVT at most 35% of cells | 6.52% (7,622 of 116,869) | target-slvt, run P7 |
| routing and DRC | zero router violations, LVS clean; 148 DRC markers of the kit's deck (M6.W.2 120, M6.AUX.3 24, M8.L.1 4), none in stock blocks (miss) | signoff routing, lvs, drc, run P7 |
| outline near-square, 53% starting utilization | 172.8 x 172.8 um core, aspect 1.000, 53.0% at floorplan, 64.9% placed | target-outline, run P7 |
| static IR drop 2% per rail | 2.79% on VSS and 2.62% on VDD at the xt0a macro, at 74.3 mW (47.9 mW of it the macros' figure at full activity) (miss) | signoff ir, run P7 |
| latency at most 13 core cycles | 10 cycles by design; the bench's port-level bound, which never under-estimates, reads at most 13 | bench, commit d915cb7 |
| 2 descriptors per clk_port cycle (desc_per_kcycle 2000) | 2000 over the 128-row sustained workload; 1998 over 64 rows (open) | bench runs workload and rows64, commit d915cb7 |
| about 50,000 cells | 106,426 at synthesis with ABC's buffers; 116,869 standard cells placed with the tree and repairs | run P4, run P7 |
| mutants: 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 | `signoff --only mutants`, commit d915cb7 |
| coverage 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, commit 4581d52, in CI |
| scan chains, every flop on one of eight | 19,156 flops on eight chains of 2,394 and 2,395, two lockup latches; the shift simulation passes every chain of the routed netlist | scan-sim on the final netlist of run P7 |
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

- Sign-off of run P7 fails (signoff/pending lists every miss): static IR
  drop 2.79% against 2%; clk_core setup -56.1 ps; hold -9.9 ps in func and -29.7 ps in shift; clock-pin slew
  up to 245.7 ps at TT; 148 DRC markers; two enable pins 2 ps over the slew
  limit and five inputs without a buffer; and the `rtl` check, which finds
  3,764 registers whose next state differs from the RTL's while `equiv`
  against the synthesized netlist passes (cause not found).
- Clock skew and insertion delay miss on the routed layout: clk_core 172.9 ps
  of skew and 475.0 ps of insertion at SS (target-clocks). Two tree versions
  were built (runs P6 and P7); the third attempt should buffer the leaf
  gates' nets and estimate clock wires from the routed layers.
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
- CI (`.ci/run`) on a clean clone of commit b9b8fdb with an empty HOME:
  7 passed, 0 failed in about 41 minutes, with the flow through the chains
  stage, its early sign-off (SIGNOFF PARTIAL) and the floorplan and scan
  check (60 of 60, the damaged copy refused).
- `make signoff` has not been run from a clean checkout in one piece; the
  stages of run P7 were run one by one. The hand-off views were written
  from the routed layout of run P7 (`make views`: LEF, Liberty for SS and FF
  each in its own session, netlist, SPEF, both SDCs; all 523 signal pins
  agree), but the SDCs source the sign-off command's helper file, which a
  top level elsewhere would need as well.
