# ============================================================================
# views.mk : GDS stream and integration views of the final layout
# ============================================================================

BUILD      ?= build/flow
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

VIEWS_THREADS  ?= 2
VIEWS_OPENROAD := FLOW_BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
                  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

ASAP7_DIR    ?= $(FLOW_HOME)/platforms/asap7
MACRO_MASTER := fakeregfile_128x64
CELL_LEFS    := $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS     := $(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TECH_LEF     := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEF    := $(ASAP7_DIR)/lef/$(MACRO_MASTER).lef

# ----------------------------------------------------------------------------
# GDS stream
# ----------------------------------------------------------------------------
# The register file has no layout in the kit, so its cell stays empty in the
# GDS, as the flow's GDS_ALLOW_EMPTY lets fakeram cells through. Every other
# master must come with its layout.
DB          ?= $(BUILD)/final.odb
GDS         ?= $(BUILD)/final.gds
STREAM_WORK ?= build/views/$(notdir $(patsubst %/,%,$(dir $(DB))))_$(basename $(notdir $(DB)))

.PHONY: gds
gds: $(GDS)

$(GDS): $(DB) flow/stream.tcl flow/stream.py
	@mkdir -p $(STREAM_WORK)
	time STREAM_DB=$(DB) STREAM_DEF=$(STREAM_WORK)/stream.def $(VIEWS_OPENROAD) flow/stream.tcl \
	  2>&1 | tee $(STREAM_WORK)/stream.log
	time $(PYTHON_EXE) flow/stream.py --def $(STREAM_WORK)/stream.def --top tacora_trk \
	  --out $@ --work $(STREAM_WORK) --flow-home $(FLOW_HOME) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --gds $(CELL_GDS) --empty '$(MACRO_MASTER)' \
	  2>&1 | tee -a $(STREAM_WORK)/stream.log

# ----------------------------------------------------------------------------
# Integration views
# ----------------------------------------------------------------------------
# The timing models are written from a copy of func.sdc without its
# set_driving_cell lines, made here at run time. The top level drives the
# ports with its own cells, so a driver kept in the model would count twice.
# VIEWS_PARASITICS=placement makes trial views from a placed database, with
# ideal clocks and estimated wires and without a SPEF.
VIEWS_DB         ?= $(BUILD)/final.odb
VIEWS_SPEF       ?= $(BUILD)/final.spef
VIEWS_DIR        ?= $(BUILD)/views
VIEWS_WORK       ?= build/views/$(notdir $(patsubst %/,%,$(dir $(VIEWS_DB))))_$(basename $(notdir $(VIEWS_DB)))_views
VIEWS_PARASITICS ?= spef
VIEWS_CORNERS    := slow fast
VIEWS_SDC        := constraints/func.sdc constraints/shift.sdc
VIEWS_FILES      := tacora_trk.lef tacora_trk.v tacora_trk.spef $(notdir $(VIEWS_SDC)) \
                    $(foreach corner,$(VIEWS_CORNERS),tacora_trk_$(corner).lib)

VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF=$(VIEWS_SPEF) \
             VIEWS_PARASITICS=$(VIEWS_PARASITICS)

.PHONY: views
views: $(VIEWS_DB) $(VIEWS_SDC) flow/views.tcl flow/views_timing.tcl flow/views_check.py
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	time $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/views.log
	grep -v '^[[:space:]]*set_driving_cell' constraints/func.sdc > $(VIEWS_WORK)/func_views.sdc
	for corner in $(VIEWS_CORNERS); do \
	  time $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_WORK)/func_views.sdc \
	    $(VIEWS_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/timing_$$corner.log || exit 1; \
	done
	cp $(VIEWS_SDC) $(VIEWS_DIR)/
	$(PYTHON_EXE) flow/views_check.py --views $(VIEWS_DIR) --top tacora_trk --corners $(VIEWS_CORNERS) \
	  --cell-lef $(CELL_LEFS) $(MACRO_LEF) --sdc $(VIEWS_SDC) \
	  $(if $(filter placement,$(VIEWS_PARASITICS)),,--spef) 2>&1 | tee $(VIEWS_WORK)/check.log
