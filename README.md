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

The picture is the routed database of run P11, drawn by `make picture`
(`flow/unit_boxes.tcl` and `flow/unit_picture.py`). Standard cells are
coloured by unit, the seven register-file macros are outlined and named by
their floorplan role, and the M8 and M9 supply straps are drawn faintly.
Lane 0's macros (xt0a, xt0b, ct0) touch the north edge and lane 1's the
south edge, ctu sits in the centre, and the credit unit's pending-change
store fills most of the north-west and the centre. Lane 0's logic is split
between the north-east and the centre east of ctu, which makes its clock
subtree the deepest. Only part of the cells keep a hierarchical name after
synthesis, so the others take the unit of most of their net neighbours, and
those that no step reached are drawn as other.

## Targets

The back-end figures come from run P11 (record 'Run P11, the trunk tree and
RQ_DEPTH 20 routed'), one `make signoff` in a clean checkout of commit
6545f13, on the RTL with RQ_DEPTH 20. Its final stage stopped on 10 cell
and net names that the SPEF reader refuses, which
`scripts/salvage/plain_names.tcl` renamed in the routed database before the
run was resumed from the final stage; the flow now makes no such names.
Nothing is signed off: `signoff run` on the routed GDS in both modes ended
SIGNOFF OPEN, with 25 checks passed and slack, clocks and electrical open
with their rows in signoff/pending. The clock tree of the present flow
(trial T10, commit 5cd6cd6 and later) has been routed once, from run P11's
placement, and checked by `signoff run --only
slack,clocks,electrical,parasitics` without the rest of `make signoff`
(record 'Clock-tree trials', section 8); its figures are named as such.

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 1.125 GHz, no negative slack at SS | -46.4 ps (167 endpoints, TNS -2.03 ns), extracted (miss), with 58.8 ps of clock skew against the worst path; T10's tree read -8.2 ps at the global-route stage and -53.4 ps (240 endpoints) once routed, with 69.6 ps of routed skew against its worst path | signoff slack, run P11 and routed T10; record 'Clock-tree trials' sections 7 and 8 |
| clk_cfg 562.5 MHz and clk_port 850 MHz, no negative slack at SS | +104.5 ps and +118.7 ps, extracted | signoff slack report, run P11 |
| hold in both modes at every corner | -4.6 ps at FF in both modes on 4 endpoints at the ctu macro's write address (miss); the flop-to-SI and scan_in misses of run P10 are gone | signoff slack, run P11 |
| skew 80 ps or less within each domain | clk_core 122.9 ps at SS and 83.8 ps at FF, shift clock 129.4 ps (miss); clk_cfg 48.9, clk_port 75.1; routed T10: clk_core 72.5 ps at SS and 73.1 ps at FF (met), clk_cfg 39.9, clk_port 52.2, shift clock 97.5 ps (miss) | target-clocks, run P11 and routed T10, extracted; record 'Clock-tree trials' section 8 |
| insertion delay 350 ps or less on every clock | clk_core 393.4 ps at SS (miss); clk_cfg 345.6 and clk_port 339.1 ps; routed T10: clk_core 377.9 ps (miss), clk_cfg 321.5, clk_port 332.6 | same |
| clock-pin slew 60 ps at TT (sign-off) | 132.8 ps, 135 of 20,098 pins over (miss); routed T10: one pin over, a lockup latch's clock at 123.1 ps | signoff clocks, run P11 and routed T10 |
| data-pin slew 320 ps | 348.3 ps at SS on 99 SE pins of cloned leaf gates (miss); routed T10: 23 SE pins at up to 348.8 ps | signoff electrical, run P11 and routed T10 |
| hold-repair cells at most 8% of standard-cell area | 1.84% (332.8 um2) | target-hold, run P11 |
| idle power at most 15% of the workload's | 7.75% (3.579 mW idle against 46.178 mW, standard cells, TT, extracted) | target-power, run P11 |
| SLVT at most 35% of cells | 6.29% (7,562 of 120,248) | target-slvt, run P11 |
| routing and DRC | zero router violations, LVS clean, no DRC marker outside the rules that stock blocks break too | signoff routing, lvs, drc, run P11 |
| static IR drop 2% per rail | 1.77% on VSS and 1.70% on VDD (map of run P10 in runs/ir_p10.png) | signoff ir, run P11 |
| outline near-square, 53% starting utilization | 172.8 x 172.8 um core (30,620.4 um2 die), aspect 1.000, 67.5% placed | target-outline and signoff goals, run P11 |
| latency at most 13 core cycles | 11 cycles by design; the bench's port-level bound reads at most 12 | bench, commit dcf6f3b |
| 2 descriptors per clk_port cycle (desc_per_kcycle 2000) | 2000 over the 128-row workload and over 64 rows (RQ_DEPTH 20) | signoff bench, run P11 |
| about 50,000 cells | 109,357 at synthesis with ABC's buffers and 120,248 standard cells on the routed layout (RQ_DEPTH 20) | run P11 |
| mutants: 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 | signoff mutants, run P11 |
| coverage 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, commit dcf6f3b |
| scan chains, every flop on one of eight | 20,096 flops on eight chains (longest 2,512), two lockup latches; the shift simulation passes every chain of the routed netlist | scan-sim, run P11 |
| flat timing | the design is one level, so flat timing is the sign-off timing (target-flat checks that the netlist has no hierarchy) | target-flat, run P11 |

Power at TT reads 77.24 mW and the IR drop 1.77% and 1.70%, the same as in
run P10 to the digits shown although the netlist grew by 3,534 cells. The
power check's activity source was not examined, so this is listed and not
explained.

## RTL freeze

The RTL of runs P4 to P10 is commit 8876bde. Commit ee441e1 changes one
parameter, RQ_DEPTH from 16 to 20, because the bench's 64-row run read 1998
descriptors per 1,000 clk_port cycles at 16 and 2000 at 20 (record
'Release-queue depth at 64 rows'). The bench, mutants and coverage were run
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
GDS (`make final gds`), `signoff run signoff/tacora_trk.toml --record` in
both modes at both corners, and the project's own target scripts (`make
targets`: target-clocks, target-hold, target-slvt, target-outline,
target-flat, target-power and the scan shift simulation scan-sim), each of
which fails on a missing input. `make views` writes the hand-off views (LEF,
Liberty for each corner, netlist, SPEF and both SDCs).

Stages, each writing build/flow/STAGE.odb: `synth`, `floorplan`, `pdn`,
`scan`, `gpl`, `chains`, `place`, `cts`, `hold`, `hold_shift`, `grt`,
`route`, `final`. The chains are stitched on the legalized global
placement, so that the repair of the `place` stage covers the chain nets.
`make eco` builds the ECO stage on the routed database (build/flow/eco.odb),
which the final stage does not yet read. Other targets: `make model`
(Murphi models), `make refmodel`, `make bench`, `make mutants`, `make
xcheck`, `make report`, `make picture`, `make tree-picture` and `make
ir-picture`.

## Closed and open

Closed:

- Specification (doc/spec.rst), interface (doc/interface.rst) and the review
  table (doc/design_review.rst, DR-1 to DR-15).
- Murphi message and pipeline models (`make model`, outside CI), Python
  reference model with its self-test, following the RTL's release timing
  (record 'Release-queue depth at 64 rows').
- The full-size RTL of every unit; the self-checking bench (eleven runs,
  BENCH PASS), the four-state check in Icarus, and mutants and coverage in
  CI. Two descriptors per clk_port cycle over 64 rows with RQ_DEPTH 20,
  now also on the routed layout of run P11.
- Scan: eight chains stitched by location with lockup latches, checked in CI
  and shifted through by tb/scan (seen to fail on a tied-off and on swapped
  chains).
- Parasitics on every net, static IR drop (1.77% at most), power, DRC, LVS,
  routing, hold-repair area, SLVT share, outline and scan shift on the
  routed layout of run P11.
- clk_cfg and clk_port meet the skew and insertion limits on the routed
  layout of run P11.
- The flop-to-SI and scan_in hold misses of run P10.
- The clock target's estimate without SPEF propagates the clocks first and
  fails a tree net without wire parasitics (record 'Clock measurement, tree
  stage against target'). The routed tree of run P11 reads within 4.3 ps of
  its tree-stage estimate.
- The floorplan puts the macros' M4 pins on the routing tracks, and the
  floorplan check fails a pin off them; the route stage moves nothing, and
  run P11 routed so with zero violations.
- Every stage refuses a cell or net name that the SPEF reader would stop on
  (FLW 709), seen to fail on run P11's routed database.
- `make signoff` from a clean checkout, in one piece, has reached a verdict
  on the routed GDS in both modes in runs P8, P9 and P10; run P11 reached
  one after the name repair described above.
- Hand-off views (LEF, Liberty at each corner, netlist, SPEF, SDCs) of run
  P11 (`make views`, one session a corner; all views agree, largest
  clock-to-output 611.9 ps in the slow model and 362.5 ps in the fast one).
- CI in under 20 minutes: `.ci/run` on a clean clone with an empty HOME
  passed 7 of 7 steps on commit d185007 in 1,107 s and on commit cf9a0e7
  in 866 s (flow 650 s, function sign-off 389 s beside it, early
  sign-off 208 s).
- Pictures by `make picture` (units, run P11), `make tree-picture` (clock
  trees by level) and `make ir-picture` (drop map).

Open (figures from run P11 unless named, each with its row in
signoff/pending):

- clk_core setup -46.4 ps at SS (167 endpoints). The worst path has 58.8 ps
  of clock skew against it.
- Clock skew 122.9 ps and insertion 393.4 ps on clk_core at SS, 129.4 ps of
  skew on the shift clock, and clock-pin slew up to 132.8 ps at TT on 135
  pins. The tree of the present flow (trial T10: latch-aware gate cloning,
  child balancing, own macro clock buffers, leaf padding, 40 um buffer
  distance) read 358.5 ps and 46.0 ps on clk_core at the tree stage and
  377.9 ps and 72.5 ps once routed from run P11's placement: clk_core's skew
  meets the limit at both corners, its insertion and the shift clock's skew
  (97.5 ps) do not, and routed setup is -53.4 ps with hold -15.7 ps at FF on
  75 flop-to-SI endpoints (record 'Clock-tree trials', sections 5 to 8).
  No full `make signoff` has run with it.
- Hold -4.6 ps at FF in both modes, 4 endpoints at the ctu macro's write
  address.
- Electrical: 99 SE pins of cloned leaf gates at up to 348.3 ps of slew
  against 320 ps.
- ECO stage (`make eco`, outside the chain to the final stage): it repairs
  the routed layout (-2.9 ps at the global route on run P10), and its
  detailed route, now with guides on the rerouted nets only, still grows
  to over 33 GB in its first pass and has not finished on this machine
  (record 'Run P10E', section 5).
- Power and IR drop read exactly as in run P10 although the netlist
  changed; the cause was not examined.
- The cell count is about twice the estimate (109,357 at synthesis) and
  above the 100,000 of the limits file, whose size check allows 1.5 times
  that and passed.
- `make -C model/murphi model-fault` fails on purpose: one seeded fault is
  caught only at a model size that exceeds the five-minute limit (spec
  section 9).
- Four mutants of each draw survive: a macro write clock and the sweep
  gate's clock inverted, a clock gate held open and a one-cycle limit shift
  cannot be seen at the ports; the bench's notes give each reason.
- Design review findings DR-16 to DR-18 on the trunk tree and DR-19 to
  DR-24 on the balanced tree are open or partly addressed, each with its
  status in doc/design_review.rst.
- The SDCs of the hand-off views source the sign-off command's helper file,
  which a top level elsewhere would need as well.
