# ============================================================================
# rate.mk : sustained-rate target of tacora_trk
# ============================================================================

PYTHON_EXE ?= python3
RATE_BUILD ?= build/rate
RATE_JOBS  ?= 6
RATE_SEEDS ?= 1-120

# ----------------------------------------------------------------------------
# Two descriptors per clk_port cycle over many seeds
# ----------------------------------------------------------------------------
# Each workload of specification section 8.8 runs at every seed over 20,000
# port cycles, and a single refused descriptor in any window fails it.
.PHONY: target-rate
target-rate:
	$(PYTHON_EXE) scripts/bench/rate.py --out $(RATE_BUILD) --seeds $(RATE_SEEDS) --jobs $(RATE_JOBS)
