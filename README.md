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

![Placed layout](runs/layout.png)

The picture is the placed design of run P5 (record 'Run P5, SLVT cells in
placement repair'): logic
in blue, flops in green, buffers in red, clock gates in purple, the seven
macros dark with their hold-buffer zones in yellow, pins red on the edges.
Lane 0 holds the north edge (xt0a, xt0b, ct0), lane 1 the south edge, and
ctu sits in the centre.

## Targets

All figures come from runs on commit 8876bde of the RTL (the current RTL),
with the bench and flow of the commits named. Nothing is signed off: no
whole `signoff run` has been made, because the design has not been taken
through scan stitching, the clock tree, routing and GDS yet.

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 1.125 GHz, no negative slack at SS | -27.4 ps after placement, ideal clocks; -50.0 ps with global-route parasitics | run P5 |
| clk_cfg 562.5 MHz, no negative slack at SS | +157.3 ps after placement | run P5 |
| clk_port 850 MHz, no negative slack at SS | +277.9 ps after placement | run P5 |
| hold at TT and FF, both modes | +1.4 ps at FF in func, before the clock tree; shift not timed | run P5 |
| placed slack within 5% of each period (trial-netlist stage) | met: -27.4 ps against -44 ps on clk_core, clk_cfg and clk_port positive | run P5 |
| skew 80 ps, insertion delay 350 ps | not measured: no clock tree yet | |
| hold-repair cells at most 8% of area | not measured: no hold repair yet | |
| idle power at most 15% of the workload's | not measured | |
| SLVT at most 35% of cells | 2.3% (2,519 of 109,272 placed cells) | run P5 |
| static IR drop 2% per rail | not measured | |
| latency at most 13 core cycles | 10 cycles by design; the bench's port-level bound, which never under-estimates, reads at most 13 | bench, commit d915cb7 |
| 2 descriptors per clk_port cycle (desc_per_kcycle 2000) | 2000 over the 128-row sustained workload; 1998 over 64 rows (open) | bench runs workload and rows64, commit d915cb7 |
| about 50,000 cells | 106,426 at synthesis with ABC's buffers; 19,156 flops after placement | run P4 |
| outline near-square, 53% starting utilization | 172.8 x 172.8 um core at 53.0%, 62% after placement | runs P4, P5 |
| mutants: 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 | `signoff --only mutants`, commit d915cb7 |
| coverage 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, commit 4581d52 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(synthesis), OpenROAD, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, Python 3, and Rumur for the protocol models (`make model`,
outside CI). The ASAP7 kit is read from the installed flow and never copied.

## Test command

    make ci

This runs, in order: the reference model's self-test; `signoff run
signoff/tacora_trk.toml --only lock,design,bench,mutants,coverage`; the flow through
global placement (`make gpl`), which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply;
`signoff run --early` on the placed database; and the floorplan and scan check
(`make check-floorplan`) on that database, together with a run that must fail
on a damaged copy. It ends with a line `N passed, M failed`. `.ci/run` calls it.

Other targets: `make model` (Murphi models), `make refmodel`, `make bench`,
`make mutants`, `make xcheck` (four-state check in Icarus), `make synth`,
`make floorplan`, `make pdn`, `make scan`, `make gpl`, `make place`,
`make report`.

## Closed and open

Closed:

- Specification (doc/spec.rst), interface (doc/interface.rst) and the review
  table (doc/design_review.rst, DR-1 to DR-15).
- Murphi message and pipeline models (`make model`, outside CI), Python
  reference model with its self-test and the release-queue sizing
  (record 'Release-queue depth, model sweep', RQ_DEPTH 16).
- The full-size RTL of every unit, the self-checking bench (eleven runs,
  BENCH PASS in about 16 s), the four-state check in Icarus, and mutants and
  coverage in CI.
- Constraints for func and shift, and the flow through placement with scan
  flops, clock gates, OCV and uncertainty, placed within 5% of every period
  at SS (run P5).

Open:

- The sustained rate over 64 rows is 1998 per 1000 clk_port cycles, below two
  per cycle, because deskew holds fill the release queues there
  (signoff/pending). The 128-row workload reaches 2000.
- The cell count, 106,426 at synthesis, is about twice the estimate and above
  the 100,000 of the limits file (whose size check allows 1.5 times that,
  buffers aside). Flops take a third of the area: the pending-change store, the
  release queues, the FIFOs and the configuration tables.
- With global-route parasitics clk_core reads -50.0 ps (run P5), so timing
  must be held through the clock tree and routing.
- Not built yet: scan chain stitching with lockup latches, the clock trees,
  hold repair, routing, GDS, the whole sign-off in both modes, the target
  scripts (hold-cell share, idle power, SLVT share, utilization, flat
  timing), and the RTL freeze.
- `make -C model/murphi model-fault` fails on purpose: one seeded fault is
  caught only at a model size that exceeds the five-minute limit (spec
  section 9).
- Four mutants of each draw survive: a macro write clock and the sweep
  gate's clock inverted, a clock gate held open and a one-cycle limit shift
  cannot be seen at the ports; the bench's notes give each reason.
