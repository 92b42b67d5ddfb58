# ============================================================================
# power.mk : idle-power target of tacora_trk
# ============================================================================

BUILD      ?= build/flow
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

NETLIST     ?= $(BUILD)/final.v
SPEF        ?= $(BUILD)/final.spef
POWER_BUILD ?= build/power
POWER_JOBS  ?= 3

# ----------------------------------------------------------------------------
# Idle against sustained-workload power
# ----------------------------------------------------------------------------
# Fails on a ratio above 15% at SS, a missing input, a failing run or an activity
# annotation below 95% of the pins. A missing SPEF only prints a note. The
# script writes its own log, so no pipe hides its exit code.
.PHONY: target-power
target-power:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/power/idle_power.py \
	  --netlist $(NETLIST) --spef "$(SPEF)" --out $(POWER_BUILD) --jobs $(POWER_JOBS)

# ----------------------------------------------------------------------------
# Netlist of an earlier stage, for use before the routed design exists
# ----------------------------------------------------------------------------
# The stage database is not a prerequisite, so this target never starts a
# flow stage. make power-netlist BUILD=build/flow5 writes build/power/place.v
# and build/power/place.spef, the placement estimate of the parasitics.
POWER_STAGE ?= place

.PHONY: power-netlist
power-netlist:
	@test -f $(BUILD)/$(POWER_STAGE).odb || { echo "no $(BUILD)/$(POWER_STAGE).odb"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	FLOW_BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) POWER_STAGE=$(POWER_STAGE) \
	  POWER_NETLIST=$(POWER_BUILD)/$(POWER_STAGE).v POWER_SPEF=$(POWER_BUILD)/$(POWER_STAGE).spef \
	  openroad -no_init -no_splash -exit -threads $(POWER_JOBS) scripts/power/write_netlist.tcl
