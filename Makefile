# ============================================================================
# Makefile : tacora_trk build and flow targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES  := 8
RTL_DIR    ?= rtl
BUILD      ?= build/flow

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so it joins the platform's dont-use list here. The
# list must be given on the command line, because the platform overwrites it.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR*
ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tacora_trk/base
ORFS         := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(ORFS_WORK) RTL_DIR=$(abspath $(RTL_DIR)) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

RTL_FILES := $(wildcard $(RTL_DIR)/*.sv)

.PHONY: synth
synth: $(BUILD)/synth.odb

$(BUILD)/synth.odb: $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/func.sdc
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	@mkdir -p $(BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	time $(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_WORK)/reports/asap7/tacora_trk/base/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Floorplan to placement (own stages)
# ----------------------------------------------------------------------------
# Each stage reads the previous database and writes build/flow/STAGE.odb.
OPENROAD := FLOW_BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
            openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# The stages whose detailed route takes most of the run's time (route, eco
# and clock_trunks) run at ROUTE_CORES threads. Their detailed route keeps
# about ROUTE_CORES threads busy; at twelve threads the route stage's peak
# stays within the machine's memory with nothing else running beside it.
ROUTE_CORES    := 12
OPENROAD_ROUTE := FLOW_BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
                  openroad -no_init -no_splash -exit -threads $(ROUTE_CORES)
COMMON   := flow/settings.tcl flow/load.tcl constraints/func.sdc

define stage
.PHONY: $(1)
$(1): $(BUILD)/$(1).odb
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb flow/$(1).tcl $(COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	time $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef

$(eval $(call stage,floorplan,synth))
$(eval $(call stage,pdn,floorplan))
$(eval $(call stage,scan,pdn))
$(eval $(call stage,gpl,scan))
$(eval $(call stage,chains,gpl))
$(eval $(call stage,place,chains))
$(eval $(call stage,cts,place))
$(eval $(call stage,hold,cts))
$(eval $(call stage,hold_shift,hold))
$(eval $(call stage,grt,hold_shift))
$(BUILD)/hold_shift.odb: constraints/shift.sdc

.PHONY: route
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/grt.odb flow/route.tcl $(COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	time $(OPENROAD_ROUTE) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log
$(eval $(call stage,final,swap))

# The ECO stage starts again, up to ECO_ATTEMPTS times, when its detailed
# route stops on a pin without an access point (flow/eco.tcl).
ECO_ATTEMPTS ?= 4

# The ECO, clock trunk and swap stages each read the parasitics of the
# database before them, extracted in a session of their own. The ECO stage
# splits the nets over the slew limit and delays the early trees at their
# roots for the shift skew; the clock trunk stage routes the clock trunks
# again on the upper clock layers; the threshold swap then mends setup
# without new wires, and a step of its own judges hold in shift after it
# (flow/swap_shift.tcl), whose miss removes the swap database.
.PHONY: eco clock_trunks swap
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/route.odb flow/extract.tcl flow/eco.tcl flow/reroute.tcl $(COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	time env EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_route.log
	rm -f $(BUILD)/reports/eco_reroute.txt
	@for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  echo "eco: attempt $$attempt"; \
	  if time $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log; then exit 0; fi; \
	  cp $(BUILD)/logs/eco.log $(BUILD)/logs/eco_attempt_$$attempt.log; \
	  grep -q 'FLW-0767' $(BUILD)/logs/eco.log || exit 1; \
	done; \
	echo "eco: no routed database after $(ECO_ATTEMPTS) attempts"; exit 1
clock_trunks: $(BUILD)/clock_trunks.odb
$(BUILD)/clock_trunks.odb: $(BUILD)/eco.odb flow/extract.tcl flow/clock_trunks.tcl flow/reroute.tcl $(COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	time env EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract.log
	rm -f $(BUILD)/reports/clock_trunks_reroute.txt
	@for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  echo "clock_trunks: attempt $$attempt"; \
	  if time $(OPENROAD_ROUTE) flow/clock_trunks.tcl 2>&1 | tee $(BUILD)/logs/clock_trunks.log; then exit 0; fi; \
	  cp $(BUILD)/logs/clock_trunks.log $(BUILD)/logs/clock_trunks_attempt_$$attempt.log; \
	  grep -q 'FLW-0767' $(BUILD)/logs/clock_trunks.log || exit 1; \
	done; \
	echo "clock_trunks: no routed database after $(ECO_ATTEMPTS) attempts"; exit 1
swap: $(BUILD)/swap.odb
$(BUILD)/swap.odb: $(BUILD)/clock_trunks.odb flow/extract.tcl flow/swap.tcl flow/swap_shift.tcl constraints/shift.sdc $(COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	time env EXTRACT_STAGE=clock_trunks $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_clock_trunks.log
	time $(OPENROAD) flow/swap.tcl 2>&1 | tee $(BUILD)/logs/swap.log
	time $(OPENROAD) flow/swap_shift.tcl 2>&1 | tee $(BUILD)/logs/swap_shift.log || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
CHECK_DB   ?= $(BUILD)/place.odb
CHECK_CASE ?=
CHECK_LOG  ?= check_floorplan$(if $(CHECK_CASE),_$(basename $(notdir $(CHECK_CASE))))

.PHONY: report
report: $(BUILD)/place.odb flow/report.tcl flow/picture.py
	time $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/place_boxes.txt $(BUILD)/place.png

# The picture is drawn from a finished database and never starts the flow.
FINAL_DB ?= $(BUILD)/final.odb

.PHONY: picture
picture: flow/unit_boxes.tcl flow/unit_picture.py flow/picture.py
	@test -f $(FINAL_DB) || { echo "picture: no database $(FINAL_DB)"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	PICTURE_DB=$(FINAL_DB) PICTURE_BOXES=$(BUILD)/reports/unit_boxes.txt \
	  $(OPENROAD) flow/unit_boxes.tcl 2>&1 | tee $(BUILD)/logs/picture.log
	$(PYTHON_EXE) flow/unit_picture.py $(BUILD)/reports/unit_boxes.txt $(BUILD)/layout.png \
	  2>&1 | tee -a $(BUILD)/logs/picture.log

# The IR picture reads the voltage files of the sign-off IR run. Macros and
# straps are drawn when the box file of `make picture` is there.
IR_DIR   ?= $(BUILD)/../signoff/tacora_trk/ir
IR_NETS  ?= VSS VDD
IR_BOXES ?= $(BUILD)/reports/unit_boxes.txt
IR_TITLE ?=

.PHONY: ir-picture
ir-picture: flow/ir_picture.py flow/picture.py
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) flow/ir_picture.py $(BUILD)/ir.png $(foreach net,$(IR_NETS),$(IR_DIR)/$(net).voltage.csv) \
	  $(if $(wildcard $(IR_BOXES)),--boxes $(IR_BOXES)) --title "$(IR_TITLE)" \
	  2>&1 | tee $(BUILD)/logs/ir_picture.log

# The tree picture reads the trees as the cts stage left them, or any other
# database given as TREE_DB, and names it in its title unless TREE_TITLE is set.
TREE_DB    ?= $(BUILD)/cts.odb
TREE_TITLE ?=

.PHONY: tree-picture
tree-picture: flow/tree_boxes.tcl flow/tree_picture.py flow/unit_picture.py flow/picture.py
	@test -f $(TREE_DB) || { echo "tree-picture: no database $(TREE_DB)"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	TREE_DB=$(TREE_DB) TREE_BOXES=$(BUILD)/reports/tree_boxes.txt \
	  $(OPENROAD) flow/tree_boxes.tcl 2>&1 | tee $(BUILD)/logs/tree_picture.log
	$(PYTHON_EXE) flow/tree_picture.py $(BUILD)/reports/tree_boxes.txt $(BUILD)/tree.png "$(TREE_TITLE)" \
	  2>&1 | tee -a $(BUILD)/logs/tree_picture.log

.PHONY: check-floorplan
check-floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD)/logs
	CHECK_DB=$(CHECK_DB) CHECK_CASE=$(CHECK_CASE) $(OPENROAD) flow/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/logs/$(CHECK_LOG).log

# CI stops after global placement and the scan chains, which are stitched
# ahead of the repair. The gpl stage fails on an unconstrained endpoint, an
# illegal macro or an open supply, and every stage on an SDC query that
# matches nothing.
.PHONY: ci-flow
ci-flow: $(BUILD)/chains.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/chains.odb

# ----------------------------------------------------------------------------
# Models, bench and sign-off
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/tacora_trk.toml

.PHONY: model
model:
	$(MAKE) -C model/murphi model

.PHONY: refmodel
refmodel:
	cd model && python3 -m unittest -v test_model

.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench -j 4

.PHONY: mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants -j 8

.PHONY: xcheck
xcheck:
	bash tb/xcheck/run_xcheck.sh

.PHONY: early
early: $(BUILD)/chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/chains.odb --out build/signoff_early -j 8

.PHONY: ci
ci:
	bash scripts/ci.sh

# The integration views, then the whole sign-off on the routed layout in both
# modes at every corner, with target-rate beside it, then the layout targets,
# and last the drop target, which reads the sign-off's figure. The sign-off
# runs its own steps side by side up to 80% of the machine's memory, counting
# none of another program's, so only target-rate, whose RTL simulations take
# little memory, runs beside it, and the layout targets, which each load the
# final database, run after it. The figures go to runs/signoff.csv.
.PHONY: signoff
signoff: $(BUILD)/final.odb $(BUILD)/final.gds
	@mkdir -p $(BUILD)/logs
	$(MAKE) views BUILD=$(BUILD); views=$$?; \
	  $(MAKE) target-rate RATE_JOBS=4 > $(BUILD)/logs/target_rate.log 2>&1 & \
	  rate_pid=$$!; \
	  signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD) -j $(NUM_CORES) --record; verdict=$$?; \
	  $(MAKE) -k -j 2 targets-layout BUILD=$(BUILD) NUM_CORES=4 2>&1 | tee $(BUILD)/logs/targets.log; layout=$$?; \
	  wait $$rate_pid; rate=$$?; cat $(BUILD)/logs/target_rate.log; \
	  $(MAKE) target-ir BUILD=$(BUILD); drop=$$?; \
	  exit $$((views || verdict || layout || rate || drop))

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Hand-off views, target scripts and scan simulation
# ----------------------------------------------------------------------------
include $(sort $(wildcard mk/*.mk))
