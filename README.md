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

The picture is the routed database of run P17, whose cells runs P18 to
P21 keep (their swap stage changes only threshold voltages, and run P21's
clock trunk stage only the wires of two clock nets), drawn by `make
picture` (`flow/unit_boxes.tcl` and `flow/unit_picture.py`); drawn from
run P26's final database, it is equal byte for byte. Standard cells
are coloured by unit, the seven register-file macros are outlined and named
by their floorplan role, and the M8 and M9 supply straps are drawn faintly.
Lane 0's macros (xt0a, xt0b, ct0) touch the north edge and lane 1's the
south edge, ctu sits in the centre, and the credit unit's pending-change
store fills most of the north-west and the centre. Only part of the cells
keep a hierarchical name after synthesis, so the others take the unit of
most of their net neighbours, and those that no step reached are drawn as
other.

## Flow on main

The layout flow on main is release 1.5's (commit 627afd0) with the swap
stage's hold check in shift (flow/swap_shift.tcl) after it. Commit 6d7a8f0
took the stage scripts, the Makefile's stage rules and the floorplan cases
back to those of commit 830d5f9, after a `make signoff` of the release 1.6
flow (commit f7d3f91) had stopped in its hold_shift stage with congestion
(GRT-0116) and made no sign-off (record 'Run P23, the release 1.6 flow from
an empty build'). Commit 900dc68 runs the route, eco and clock_trunks
stages at twelve threads, and commit d6ffe23 runs the layout targets after
the sign-off rather than beside it (section 'Test command').

Run P26 (record 'Run P26, make signoff of main from an empty build') is
`make signoff` of commit d6ffe23 in a clean clone with an empty build
folder, to its end, in 389 minutes. It ended SIGNOFF PASS, with 30 checks
passed in both modes at every corner, and every layout target passed.
make exited non-zero (2) for the three misses that signoff/pending lists
and no other: target-rate's over 64 rows and for runs of frames of one
exchange (rows rows64_rate and sequence_rate) and target-ir's on the
block's share of the drop (row ir_share). Its stages wrote run P25's
databases byte for byte to the hold stage and the same layout, by DEF,
after the hold_shift, route and eco stages, so the route at twelve threads
is the route at eight; the swap stage printed run P22's figures. The
figures below are run P26's unless named. Commits after d6ffe23 change only
documents, runs/ and the reasons in signoff/pending.

What left the flow with release 1.6, and is open: 64 spare-cell clusters
for metal-only ECOs with their floorplan checks, each macro's own M5
straps and centred M5 and M9 straps, the clock trunks routed in the route
stage in place of the clock trunk stage, a 35% slew margin in the grt
stage's last repair for an ECO stage of one attempt, and whole global
routes after each repair in the grt and hold_shift stages.

## Release 1.5

Release 1.5 is commit 627afd0. `make signoff` on it in a clean clone with
an empty build folder (run P22, record 'Run P22, make signoff from an
empty build') built every stage from synthesis to the final database, the
GDS and the hand-off views, and ended SIGNOFF PASS, with 30 checks passed
in both modes at every corner, and every target script of that commit
passed. Its bench reads the rate in one window at one seed. Judged
exactly over many seeds, the rate misses over 64 rows and for runs of
frames of one exchange (run W1), so the block is not signed off at every
target, and signoff/pending lists those two items. The idle-power ratio,
which run P22 read at TT, is 11.37% at SS on the same layout (run P24,
record 'Run P24, idle power at SS':
`make final` of commit 627afd0 from an empty build, whose stages print
every figure of run P22, and target-power of commit 6652b71). Every figure that the sign-off records
equals run P21's, and the rebuilt views equal the committed ones. Commit
c15e72e adds a last step to the swap stage that reads hold again in shift
(flow/swap_shift.tcl) and writes nothing to the database. Run P22 ran the
commit before it, so the step was run by hand on run P22's swap database,
where it passed. Commits up to 830d5f9 add only figures and documents.
Commits 2c08821 to dfce3d7 changed the flow for release 1.6, and commit
6d7a8f0 takes those changes out again.

Run P21 (record 'Run P21, clock trunks on M6 and M7') adds the clock trunk
stage between the eco and swap stages. The trunk nets of clk_core and
clk_port, which the tree builder does not build, had been routed at
minimum width mostly on M5, and lane 0's root gate sat 34.9 ps of wire
behind clk_core's trunk buffer. The stage routes both trunks again on M6
and M7 alone with every other wire in place, and the swap stage's SLVT
clock gates then take clk_core's latest sink from 352.2 to 341.8 ps. In the
clean clone, run P15's databases up to route and run P17's ECO database
were copied in, and `make` built the clock trunk, swap, final, GDS and view
stages; its clock trunk database equals the one of a stage run by hand
byte for byte. Run R1 had reproduced run P17's ECO database with `make`
from run P15's routed database, and run R2 run P15's databases from
synthesis to the global route.

Release 1.4 (commit afbb1f9, run P21, SIGNOFF PASS from run P17's ECO
database), release 1.3 (commit 1b9e98f, run P20, SIGNOFF PASS, clk_core
insertion 352.8 ps), release 1.2 (commit 9bb1d18, run P17, 367.9 ps), release 1.1
(commit e4b2963, run P16) and release 1.0 (commit a6972ac, run P14) are
superseded. Their records are 'Run P21, clock trunks on M6 and M7', 'Run
P18, clock gates on the late branches',
'Run P17, ECO on the routed layout', 'Runs P15 and P16, scan fixes after
the tree' and 'Runs P12, P13 and P14, release 1.0'.

## Targets

Figures from run P26 (`make signoff` of commit d6ffe23 from an empty
build) unless named. They equal run P22's (release 1.5, commit 627afd0)
and run P21's in every figure that those runs read. The throughput
figures are target-rate's in run P26, equal to run W1's (record 'Sustained
rate over many seeds'). The register files have only a typical
timing view, so every setup, hold, skew and insertion figure at SS and FF
that passes through them is an estimate (specification section 2.1), and
the table marks them so.

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 1.125 GHz, no negative setup slack at SS | estimate: +5.4 ps, extracted, after the swap stage took 18 clock gates and 1,313 cells to SLVT (routed: -67.5 ps, TNS -5.00 ns) | signoff slack; swap stage |
| clk_cfg 562.5 MHz and clk_port 850 MHz, no negative slack at SS | estimate: met in every group (setup WNS over the design +5.4 ps) | signoff slack |
| hold in both modes at every corner | estimate: met, worst +1.4 ps at FF and +5.9 ps at TT, in func and in shift | signoff slack |
| skew 80 ps or less within each domain | estimate: clk_core 60.5 ps at SS and 54.5 ps at FF, clk_cfg 42.8 and 31.7, clk_port 53.4 and 37.3, the shift clock 60.5 ps at SS and 57.4 ps at FF (met) | target-clocks, extracted |
| insertion delay 350 ps or less on every clock | estimate: clk_core 341.8 ps at SS on lane 1's xt1a write clock, clk_cfg 337.5 ps and clk_port 338.9 ps (met; run P20: 352.8 ps) | target-clocks, extracted |
| clock-pin slew 60 ps at TT (sign-off) | 53.7 ps at worst (met) | signoff clocks |
| data-pin slew 320 ps | none over at any corner, worst 317.7 ps at SS (met) | signoff electrical |
| hold-repair cells at most 8% of standard-cell area | 5.66% (1,111.8 um2) | target-hold |
| idle power at most 15% of the workload's, at SS | 11.37% at SS (6.568 mW idle against 57.746 mW, standard cells, extracted, as run P24); 7.51% at TT beside it (5.021 against 66.872 mW) | target-power |
| SLVT at most 35% of cells | 6.83% (9,193 of 134,512) | target-slvt |
| routing, DRC and LVS | zero router violations, no open or short, LVS clean, no DRC marker outside the rules that stock blocks break too | signoff routing, lvs, drc |
| static IR drop 2% per rail | 2.00% on VSS (1.9986%, 14.0 mV, at ct0's read clock buffer) and 1.73% on VDD (1.7294%, at xt0a) | signoff ir |
| the block's 1.5% share of the drop (specification section 7) | missed: 1.9986% on VSS and 1.7294% on VDD, sign-off's figures above | target-ir reads the sign-off's figure and fails |
| outline near-square, 53% starting utilization | 172.8 x 172.8 um core (30,620 um2 die, goal 30,500 to 30,700), aspect 1.000, 72.8% placed | target-outline, signoff goals |
| latency at most 13 core cycles | 11 cycles by design; the bench's port-level bound reads at most 12 | bench, commit dcf6f3b |
| 2 descriptors per clk_port cycle (desc_per_kcycle 2000), RQ_DEPTH 20 | 128 rows: met, 2000.00 in all 120 windows of 20,000 port cycles. 64 rows: missed, 1999.89 on average and 1998.00 at worst, 1.13 refused per 10,000 port cycles in 55 of 120 windows. Runs of frames of one exchange over 128 rows: missed, 1991.01 (worst 1979.90) for a mean run of 2 and 1944.42 (worst 1905.20) for 3. The bench's own windows at seed 1 read 2000.00 over 128 and 64 rows | target-rate (run P26, as run W1), signoff bench and goals |
| about 50,000 cells | 109,357 at synthesis with ABC's buffers (as in run P11), 100,462 with buffers and ties aside, and 134,512 standard cells on the routed layout | signoff size, target-slvt |
| mutants: 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | signoff mutants |
| coverage 90% of lines and branches | 99.3% of lines, 98.5% of branches | signoff coverage |
| scan chains, every flop on one of eight | 20,096 flops on eight chains of 2,512, with lockup latches; the shift simulation passes every chain of the routed netlist | scan-sim |
| flat timing | the design is one level, so flat timing is the sign-off timing (target-flat checks that the netlist has no hierarchy) | target-flat |
| hand-off views agree and equal the committed ones | all views agree, every port with a budget has an arc in its mode's models, the committed abstract and six models equal the rebuilt ones, and each of five damaged copies fails | make views, signoff rebuilt and faults |

Power at TT on the workload reads 90.42 mW (run P20: 90.44 mW; run P17: 90.42 mW; run P13:
89.87 mW; run P11: 77.24 mW, the same as run P10, which stays unexplained).

## Hand-off views

`make views` writes them to build/flow/views from the final database, and
`make signoff` builds them first.

| View | Files | Kept |
|---|---|---|
| abstract | tacora_trk.lef: M1 to M7 blocked, M8 straps, supply pins on M9, size equal to the GDS outline | committed in views/, held to the rebuilt one by the sign-off |
| timing models | tacora_trk_func_ss.lib to tacora_trk_shift_ff.lib, each mode at SS, TT and FF, each in a session of its own corner and without the SDC's driving cells; in shift the case value of scan_en sits on the scan flops' SE pins, so that the clock gates stay open in timing | committed in views/, held likewise (1% or 0.5 ps) |
| netlist | tacora_trk.v, with scan chains and clock trees | built |
| parasitics | tacora_trk_ss.spef, _tt and _ff: the kit has one set of extraction rules, so the three are one extraction | built |
| constraints | tacora_trk_func.sdc and tacora_trk_shift.sdc, stand-alone, with the port budgets written out from the mean register arrivals | built |
| layout | build/flow/final.gds (the register files have no layout in the kit, so their cells are empty) | built |

`flow/views_check.py` holds the views to each other: the same ports and
directions in abstract, netlist and models, the abstract's size against the
GDS outline, pins on their layers, each model faster than the next slower
corner's, an arc in each mode's models on every port that the mode's SDC
gives an input or output delay (the 39 ports that no path reaches aside),
and SDCs that stand alone, name only real ports and give a reason beside
every exception. Five faults in the sign-off configuration damage a built
copy (a pin dropped, a wider abstract, the slow model as the fast one, a
scan input without arcs in the shift model, an SDC that sources a file
again), and the check must fail on each.

## RTL freeze

The RTL of runs P4 to P10 is commit 8876bde. Commit ee441e1 changes one
parameter, RQ_DEPTH from 16 to 20, the largest allowed depth, because the
bench's 64-row window read 1998 descriptors per 1,000 clk_port cycles at
16 and 2000 at 20, rounded (record 'Release-queue depth at 64 rows'); over
many seeds 20 entries still refuse over 64 rows (run W1). The bench, mutants and coverage were run
again on it, and a new deskew case (commits ad7ebf8 and dcf6f3b) catches
the mutant that the deeper queue drew. Run P11 is the first layout of it. No other RTL change was made, and the
outline is fixed at 172.8 x 172.8 um (flow/settings.tcl).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(synthesis), OpenROAD, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, Python 3, and Rumur for the protocol models (`make model`,
outside CI). The ASAP7 kit is read from the installed flow and never copied.

## Test command

    make ci

This runs the reference model's self-test and the four-state check, then
the flow through global placement and scan-chain stitching (`make chains`),
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply. `signoff run
signoff/tacora_trk.toml --only lock,design,bench,mutants,coverage` runs
beside the flow. Once the flow has passed, `signoff run --early` on the
stitched database, the floorplan and scan check on that database (`make
check-floorplan`, which also follows every chain from scan_in to scan_out)
and a run of the check that must fail on a damaged copy run together. The
output of each step is printed whole when the step ends, and the run ends
with a line `N passed, M failed`. The flow takes NUM_CORES threads (8), the
function sign-off 6 jobs (CI_FUNCTION_JOBS) and the early sign-off 8
(CI_EARLY_JOBS). `.ci/run` calls it.

The whole sign-off is `make signoff`: the flow to the routed layout and its
GDS (`make final gds`), the hand-off views (`make views`), `signoff run
signoff/tacora_trk.toml --record` in both modes at every corner with
target-rate beside it (the sustained workloads of specification section
8.8 at 120 seeds, failing on any refused descriptor), then the layout
targets two at a time (target-clocks, target-hold, target-slvt,
target-outline, target-flat, target-power, which judges the idle-power
ratio at SS, and the scan shift simulation scan-sim), and last target-ir,
which holds the sign-off's static drop against the block's 1.5% share.
The layout targets each load the final database, so they run after the
sign-off, which fills up to 80% of the machine's memory with its own
steps. Each target fails on a missing input. make exits non-zero when the
sign-off or any target fails. The stages take NUM_CORES threads (8), but
route, eco and clock_trunks, whose detailed routes take most of the time,
take ROUTE_CORES (12). `make
hold-transition` reads the worst hold at FF in each mode with slower
transitions at the clock pins, for the integration notes.

Stages, each writing build/flow/STAGE.odb: `synth`, `floorplan`, `pdn`,
`scan`, `gpl`, `chains`, `place`, `cts`, `hold`, `hold_shift`, `grt`,
`route`, `eco`, `clock_trunks`, `swap`, `final`. The chains are stitched
on the legalized global placement, so that the repair of the `place` stage
covers the chain nets. The hold_shift stage moves lockup latches off upper
tree nets, splits the scan_en nets to 24 loads and repairs hold in shift on
a global route, with 25 ps more margin on paths between trees (record 'Runs
P15 and P16, scan fixes after the tree'). The eco stage reads the routed
layout with its extracted parasitics, delays the clk_cfg and clk_port
trees at their root chains by threshold voltage until the shift clock's
skew is within 76 ps at SS, puts the far loads of each net over the slew
limit behind a new buffer, and reroutes only the split nets, with the
wires of distant nets detached for its detailed route (record 'Run P17,
ECO on the routed layout'). The clock_trunks stage after it routes the
trunk nets of clk_core and clk_port again on M6 and M7 alone, through the
same route step (flow/reroute.tcl) (record 'Run P21, clock trunks on M6
and M7'). The swap stage first takes the clock gates on clk_core's late
branches to SLVT (record 'Run P18, clock gates on the late branches'),
then the cells of every setup path with less than 5 ps of extracted slack
to their SLVT twins, which share footprint and pins, so no wire changes
(record 'Trial T10S, threshold swap on the routed T10 layout'), and then
the drivers of nets over the slew limit where that helps, and its last
step stops the chain where hold in shift, read again with the shift SDC,
is negative (flow/swap_shift.tcl).
Other targets: `make model` (Murphi
models), `make refmodel`, `make bench`, `make mutants`, `make xcheck`, `make
report`, `make picture`, `make tree-picture` and `make ir-picture`.

One script stays in the tree outside the build and CI, as the layout no
longer needs it: scripts/salvage/plain_names.tcl took stray name escapes
out of run P11's routed database at commit 6545f13 (`SALVAGE_DB=FILE
FLOW_HOME=/opt/orfs/flow openroad -exit scripts/salvage/plain_names.tcl`). Since commit f378656
the flow names inserted cells without escapes, and every stage refuses
such a name (FLW 709).

## Closed and open

Closed (run P26 on main, and release 1.5, unless named):

- Sign-off: SIGNOFF PASS in both modes at every corner on run P26's
  layout, built by `make signoff` of commit d6ffe23 from an empty build,
  with 30 checks passed, as on runs P22, P21, P20, P18 and P17.
  Every layout target passed; target-rate and target-ir fail on the
  misses that signoff/pending lists, below.
- Idle power at SS: 11.37% of the workload's against 15% (runs P26 and
  P24), with 7.51% at TT beside it.
- The Tacora-TRK specification, interface, integration notes and design
  review (DR-1 to DR-15), in doc/.
- Murphi message and pipeline models (`make model`, outside CI), Python
  reference model with its self-test, following the RTL's release timing
  (record 'Release-queue depth at 64 rows').
- The full-size RTL of every unit; the self-checking bench (twelve runs,
  BENCH PASS), the four-state check in Icarus, gate-level simulation of the
  final netlist, and mutants and coverage in CI. Two descriptors per
  clk_port cycle over 128 rows with RQ_DEPTH 20, in every window of 120
  seeds (run W1).
- Scan: eight chains stitched by location with lockup latches, checked in CI
  and shifted through by tb/scan on the routed netlist.
- Setup at every corner in both modes on the routed layout (run P21), by the
  swap stage (record 'Trial T10S').
- Hold at every corner in both modes (run P21), with a hold margin of 20 ps,
  25 ps more in shift on paths between trees, and 5.66% of the area in
  hold cells.
- Data-pin slew at every corner in both modes (run P21), by the eco stage's
  split of the nets that routing left over the limit.
- Clock-pin slew at TT on every clock pin (run P21, 53.7 ps at worst), with
  the lockup latches on leaf nets.
- Skew within 80 ps at SS and FF on clk_core, clk_cfg, clk_port and the
  shift clock (60.5 ps at SS and 57.4 ps at FF), and insertion delay within
  350 ps on every clock (run P21, clk_core 341.8 ps at SS), at the fifth
  attempt: the gate trees of runs P6 to P10 (452.7 ps), the trunk tree of
  run P11 (393.4 ps), the balanced tree of trial T10 (367.1 to 367.9 ps),
  SLVT gates on the late branches (run P18, 352.8 ps), and the trunks on
  M6 and M7 with those gates (run P21).
- The clock trunk stage's guards FLW-0780 (a trunk off M6 and M7) and
  FLW-0781 (an unrouted net), and the swap stage's shift hold step
  (FLW-0783), each stopped on a bad input (tests/cases/trunk_guard.tcl and
  shift_hold_guard.tcl, record 'Run P22, make signoff from an empty
  build').
- ECO on the routed layout: the eco stage is in the chain, its detailed
  route of the split nets fits in 33 GB (record 'Run P17'), and `make`
  runs its restarts unattended to the same database (run R1); the
  clock_trunks stage peaks at 25.9 GB and gives the same database by hand
  and by `make` (run P21).
- Reproduction: `make signoff` of commit d6ffe23 from an empty build (run
  P26, 389 minutes, the detailed-route stages at twelve threads) writes
  run P25's layout, by DEF, after the hold_shift, route and eco stages,
  and gives every figure of run P22. `make signoff` of commit 627afd0 from
  an empty build (run P22, 392 minutes at eight threads) gives every
  figure of run P21, and its
  stage logs read as those of runs P15, R1, R3 and P21. `make grt` from an
  empty build gives run P15's databases
  (run R2), and `make` of commit 736fd1a from run P15's routed database
  gives run P17's ECO database byte for byte in three attempts, with the
  eco stage's route step in flow/reroute.tcl, and run P21's clock trunk,
  swap and final databases byte for byte after it, in 107 minutes (run
  R3).
- Parasitics on every net, static IR drop (1.9986% at most), power, DRC,
  LVS, routing, equivalence, crossings, structure, SLVT share, outline, flat
  timing and the hand-off views with their rebuilt and fault checks (run
  P21).
- The floorplan puts the macros' M4 pins on the routing tracks; every stage
  refuses a name that the SPEF reader would stop on (FLW 709).
- CI: `.ci/run` on a clean clone with an empty HOME passed 7 of 7 steps on
  commit f77da5a, the documents of run P26, in 1263 s, and on
  commit d6ffe23 in 1159 s beside the first stages of run P26 (mutants 29
  of 30 and 18 of 20, the same three survivors), on commit 6d7a8f0, the
  flow of release 1.5 again, in 1236 s beside run P25's flow, on
  commit 863397d in 1360 s and on commit 4e10218 in 868 s (release 1.5's
  commit 065dc58: 1062 s).
- Review of the release 1.6 plan: findings DR-40 to DR-49 in the design
  review, open with that flow.

Open (figures from run P26 unless named). signoff/pending holds the first
two items below and the block's share of the drop.

- Two descriptors per clk_port cycle over 64 rows: missed. target-rate
  reads 1999.89 on average and 1998.00 at worst, 271 descriptors refused
  in 2.4 million port cycles (1.13 in 10,000) in 55 of 120 windows (run
  W1, RQ_DEPTH 20), because deskew holds meet more often over 64 rows and
  fill the release queue (specification section 8.7). RQ_DEPTH is already
  the largest allowed depth. The bench's own 64-row window at seed 1
  refuses none, so the sign-off's goal passes on it (row rows64_rate).
- Two descriptors per clk_port cycle with runs of frames of one exchange,
  as Fibre Channel sequences send them: missed, 1991.01 on average
  (1979.90 at worst) for a mean run of 2 and 1944.42 (1905.20) for 3 (run
  W1), because on a frame-level row each step to a smaller offset waits for
  the earlier frame's departure (specification section 8.8, row
  sequence_rate).
- Smaller release-queue depths refuse more: at 8 entries 1986.66 over 128
  rows and 1927.12 over 64 rows on average (runs W2 to W4, specification
  sections 1.2 and 8.7).

- The block's 1.5% share of the static drop (specification section 7):
  missed. Sign-off reads 1.9986% on VSS, at ct0's read clock buffer, and
  1.7294% on VDD, at xt0a, on run P26's layout, above the 1.5% that
  target-ir holds it to (row ir_share); in run P26 target-ir read the
  figure from the sign-off's report and failed on it. OpenROAD's drop
  analysis put a grid
  with each macro's own M5 straps and centred M5 and M9 straps 34% below
  this grid at its worst node (record 'Run P23', section 4); that grid left
  the flow with release 1.6 and has not been signed off.
- Release 1.6 is not in the flow (above). Its grt stage did not end in run
  P23: the global route after the electrical repair and legalization ran
  86 minutes without ending, against 5.6 minutes in a copy of those steps
  with the spare clusters removed and 5.4 with only the two at the south
  edge of ct0's band removed, where lane 0's release queue and decision
  FIFO route east of ct0 close to the band's routing capacity (record
  'Run P23', section 2). With those two clusters moved half a pitch south
  (commit dfce3d7), the hold_shift stage's global route after its hold
  repair ended in congestion. A spare-cell plan has to leave that band its
  routing room, and none has been placed and routed yet.
- `make signoff` in four hours: not met. Run P26 took 389 minutes on
  this machine with the detailed-route stages at twelve threads (route
  82 minutes, against 138 at eight in run P25), and run P22 392 minutes at
  eight threads on an earlier machine. Much of it is single-threaded: the
  hold_shift stage (50 minutes in run P26) with its hold repair on
  global-route parasitics, the grt stage (30 minutes), and the ECO stage's
  three attempts (69 minutes), two of which stop on a pin or net that the
  next attempt reroutes (records 'Run P23' and 'Run P26').
- `make hold-transition` (hold at FF against a slower clock transition)
  ran once, on run P24's final database: its worst hold at FF did not move
  from the SDC's driving cell to 120 ps at the clock pins in either mode,
  but its func figure (12.5 ps) does not equal the sign-off's +1.4 ps, so
  its timing set-up differs from the sign-off's, and the integration notes
  give no figure from it.

- The cell count is about twice the estimate (109,357 at synthesis) and
  above the 100,000 of the limits file, whose size check allows 1.5 times
  that and passed.
- `make -C model/murphi model-fault` fails on purpose: one seeded fault is
  caught only at a model size that exceeds the five-minute limit (spec
  section 9).
- Three mutants survive (29 of 30 and 18 of 20 caught). The corners run of
  the bench catches five of run P13's eight survivors. Of the three left,
  two change no port behaviour (lane 0's busy stuck at 1, which only keeps
  its clock gate open, and a liveness term of a stamp that can never win),
  and the third, the sweep gate's clock inverted, ends the table sweep one
  core cycle early, which only the latency from reset to ready shows and
  the specification does not fix. They stand as listed weaknesses of the
  bench.
- Design review findings DR-16 to DR-49 on the trees, the ECO, the clock
  trunk stage and release 1.6 are open or partly addressed, each with its
  status in the Tacora-TRK design review. Among them, the trunks take their
  layers in an ECO stage after the routed layout and its hold repair
  rather than in the global route of the route stage (DR-32).
- The worst data pin at SS reads 317.7 ps, 2.3 ps inside the slew limit,
  the worst hold slack is +1.4 ps at FF, and the static drop on VSS is
  1.9986%, 0.0014 points inside its limit, so a later change to the layout
  has little room on any of them.
- The hold_shift, grt and route databases of a run differ in their bytes
  from those of an earlier run of the same inputs while their DEF is
  equal (runs R2 and P15; runs P26 and P25, whose ECO databases differ so
  too). Those bytes were not traced. Run P26's grt database was compared
  only by its log, and its later databases from the clock trunk stage on
  only by the figures that the stages print, since run P25's did not
  reach them.
- Power at TT reads 90.42 mW; run P11's 77.24 mW equalled run P10's, which
  was not explained.
