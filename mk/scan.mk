# ============================================================================
# scan.mk : scan shift simulation of the stitched netlist
# ============================================================================

BUILD      ?= build/flow
PYTHON_EXE ?= python3
NETLIST    ?= $(BUILD)/final.v
CHAINS     ?= $(BUILD)/reports/chains.txt
SCAN_BUILD ?= build/scan_sim
SCAN_JOBS  ?= 2

# The broken run ties one SI pin low (tie) or swaps the SI nets of two
# chains (swap). It passes only when the simulation reports that chain.
SCAN_BREAK_MODE  ?= tie
SCAN_BREAK_CHAIN ?= 3

SCAN_ENV = NETLIST=$(NETLIST) CHAINS=$(CHAINS) SCAN_BUILD=$(SCAN_BUILD) \
           SCAN_JOBS=$(SCAN_JOBS) PYTHON_EXE=$(PYTHON_EXE)

.PHONY: scan-sim scan-sim-broken
scan-sim:
	$(SCAN_ENV) bash tb/scan/run_scan.sh

scan-sim-broken:
	$(SCAN_ENV) SCAN_BREAK=$(SCAN_BREAK_MODE) SCAN_BREAK_CHAIN=$(SCAN_BREAK_CHAIN) \
	  bash tb/scan/run_scan.sh
