# ============================================================================
# synth.tcl : Yosys synthesis with clock gates and scan-ready flops
# ============================================================================
# Sourced by ORFS as SYNTH_SCRIPT, after its canonicalize step.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :coarse {*}$synth_args

# The coarse steps of synth are written out so that memory runs with
# -nowiden. A widened flop array (the release queue) gets new word and bit
# indices, so its flops no longer match the RTL registers by name. proc is
# called through yosys because Tcl owns the name.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Every group of enabled flops gets one ICG. Its test enable is tied low here
# and moved to scan_en by the scan stage, so that shift opens every gate.
set gate_cell $::env(SYNTH_CLOCK_GATE_CELL)
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Only DFFHQNx1 is offered to the mapper, because the scan stage swaps each
# flop for SDFHx1. DFFHQx4, the mapper's usual choice, has no scan twin.
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

set flop_cell $::env(SYNTH_FLOP_CELL)
set flop_lib  [lsearch -inline -glob $::env(LIB_FILES) *SEQ*]
set flop_dont_use {}
foreach cell [exec zcat -f $flop_lib | sed -nE {s/^ *cell *\( *"?([A-Za-z0-9_]+)"? *\).*/\1/p}] {
  if { $cell ne $flop_cell } {
    lappend flop_dont_use -dont_use $cell
  }
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

select -assert-none t:DFF* t:SDF* %u t:$flop_cell %d
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
