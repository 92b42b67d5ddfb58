# ============================================================================
# config.mk : ORFS synthesis settings for tacora_trk
# ============================================================================
# ORFS runs only synthesis. Floorplan and later stages are the Tcl scripts in
# this folder. The project Makefile passes RTL_DIR, WORK_HOME and NUM_CORES.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = tacora_trk
export DESIGN_NICKNAME = tacora_trk

export VERILOG_FILES = $(wildcard $(RTL_DIR)/tacora_pkg.sv) \
                       $(filter-out %/tacora_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# Synthesis maps at the slow corner. CORNERS serves the later repair stages.
export CORNER          = WC
export ASAP7_USE_VT    = RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The own script inserts clock gates ahead of flop mapping and maps every flop
# to DFFHQNx1, the one plain flop that has a scan twin (SDFHx1).
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_SCRIPT          = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL    = 0
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export ADDER_MAP_FILE        =
export SYNTH_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export SYNTH_FLOP_CELL       = DFFHQNx1_ASAP7_75t_R

# The pending-change store and the release queues are flop arrays by design,
# so the memory check must let them through.
export SYNTH_MEMORY_MAX_BITS = 32768
