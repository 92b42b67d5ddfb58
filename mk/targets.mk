# ============================================================================
# targets.mk : specification targets measured on the final layout
# ============================================================================

BUILD       ?= build/flow
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 2
TARGETS_OUT ?= build/targets

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FINAL_DB      ?= $(BUILD)/final.odb
FINAL_SPEF    ?= $(BUILD)/final.spef
FINAL_NETLIST ?= $(BUILD)/final.v
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
CLOCK_CORNERS ?= slow fast
TARGET_CASE   ?=

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
SKEW_MAX_PS           := 80
INSERTION_MAX_PS      := 350
HOLD_AREA_MAX_PCT     := 8
SLVT_MAX_PCT          := 35
ASPECT_MIN            := 1.0
ASPECT_MAX            := 1.3
START_UTILIZATION_PCT := 53
MACRO_COUNT           := 7
IR_SHARE_PCT          := 1.5
SIGNOFF_REPORT        ?= build/signoff/tacora_trk/report.json

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
TARGET_TOOL := FLOW_BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) TARGET_CASE=$(TARGET_CASE) \
               openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# The last line of a log is the verdict. A run that stops before it, such as
# a tool crash, fails too.
define target_verdict
tail -n 1 $(1) | grep -qx PASS || { tail -n 1 $(1) | grep -qx FAIL || echo FAIL; exit 1; }
endef

.PHONY: targets targets-layout target-clocks target-hold target-slvt target-outline target-flat target-ir
targets: targets-layout target-rate target-ir
targets-layout: target-clocks target-hold target-slvt target-outline target-flat target-power scan-sim

target-clocks:
	@mkdir -p $(TARGETS_OUT)/clocks
	@TARGETS_OUT=$(TARGETS_OUT) TARGET_DB=$(FINAL_DB) TARGET_SPEF=$(FINAL_SPEF) \
	  CLOCK_SDCS="func=$(FUNC_SDC) shift=$(SHIFT_SDC)" CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	  SKEW_MAX_PS=$(SKEW_MAX_PS) INSERTION_MAX_PS=$(INSERTION_MAX_PS) \
	  FLOW_BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) TARGET_CASE=$(TARGET_CASE) \
	  bash scripts/targets/clocks.sh

target-hold:
	@mkdir -p $(TARGETS_OUT)
	@TARGET_DB=$(FINAL_DB) HOLD_AREA_MAX_PCT=$(HOLD_AREA_MAX_PCT) \
	  $(TARGET_TOOL) scripts/targets/hold.tcl 2>&1 | tee $(TARGETS_OUT)/hold.log; \
	  $(call target_verdict,$(TARGETS_OUT)/hold.log)

target-slvt:
	@mkdir -p $(TARGETS_OUT)
	@TARGET_DB=$(FINAL_DB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  $(TARGET_TOOL) scripts/targets/slvt.tcl 2>&1 | tee $(TARGETS_OUT)/slvt.log; \
	  $(call target_verdict,$(TARGETS_OUT)/slvt.log)

target-outline:
	@mkdir -p $(TARGETS_OUT)
	@TARGET_DB=$(FINAL_DB) ASPECT_MIN=$(ASPECT_MIN) ASPECT_MAX=$(ASPECT_MAX) \
	  START_UTILIZATION_PCT=$(START_UTILIZATION_PCT) \
	  $(TARGET_TOOL) scripts/targets/outline.tcl 2>&1 | tee $(TARGETS_OUT)/outline.log; \
	  $(call target_verdict,$(TARGETS_OUT)/outline.log)

target-flat:
	@mkdir -p $(TARGETS_OUT)
	@TARGET_NETLIST=$(FINAL_NETLIST) MACRO_COUNT=$(MACRO_COUNT) \
	  $(TARGET_TOOL) scripts/targets/flat.tcl 2>&1 | tee $(TARGETS_OUT)/flat.log; \
	  $(call target_verdict,$(TARGETS_OUT)/flat.log)

# The block's share of the static drop, read from the sign-off's own
# figure, so it runs after the sign-off
target-ir:
	@mkdir -p $(TARGETS_OUT)
	@python3 scripts/targets/ir_share.py $(SIGNOFF_REPORT) --limit $(IR_SHARE_PCT) \
	  2>&1 | tee $(TARGETS_OUT)/ir.log; \
	  $(call target_verdict,$(TARGETS_OUT)/ir.log)

# Worst hold at FF in each mode with the clock pins driven by slower
# transitions than the SDC's driving cell, for the integration notes
HOLD_TRANSITIONS_PS ?= 20 40 60 80 100 120

.PHONY: hold-transition
hold-transition:
	@mkdir -p $(TARGETS_OUT)/hold_transition
	@for pair in func=$(FUNC_SDC) shift=$(SHIFT_SDC); do \
	  mode=$${pair%%=*}; \
	  TARGET_MODE=$$mode TARGET_DB=$(FINAL_DB) TARGET_SDC=$${pair#*=} TARGET_SPEF=$(FINAL_SPEF) \
	    TARGET_TABLE=$(TARGETS_OUT)/hold_transition/$$mode.txt HOLD_TRANSITIONS_PS="$(HOLD_TRANSITIONS_PS)" \
	    $(TARGET_TOOL) scripts/targets/hold_transition.tcl 2>&1 | tee $(TARGETS_OUT)/hold_transition/$$mode.log; \
	  tail -n 1 $(TARGETS_OUT)/hold_transition/$$mode.log | grep -qx PASS || exit 1; \
	done
