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

The picture is the placed design of run P2 (cells by kind, macros dark, hold
zones beside the macro pins).

## Targets

FIGURES

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(synthesis), OpenROAD, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, Python 3, and Rumur for the protocol models (`make model`,
outside CI). The ASAP7 kit is read from the installed flow and never copied.

## Test command

    make ci

This runs, in order: the reference model's self-test; `signoff run
signoff/tacora_trk.toml --only lock,design,bench,mutants`; the flow through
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

STATUS
