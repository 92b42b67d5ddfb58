# ============================================================================
# Makefile
# Murphi protocol and pipeline models
# ============================================================================

# Run from the repository root as: make -C model/murphi model

BUILD   := ../../build/model
THREADS := 4
MODELS  := tacora_message tacora_pipeline
RUMUR   := rumur --threads $(THREADS) --deadlock-detection stuck
CC      := cc
CFLAGS  := -O2 -mcx16

.PHONY: model model-fault clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -E "states, .* rules fired" $(BUILD)/$*.log
	touch $@

# Seeded faults: each variant must report an error, or the check is dead.
FAULTS := pipeline_fault1 pipeline_fault2 pipeline_fault4 message_plan_bypass pipeline_fault3

model-fault: $(addprefix $(BUILD)/,$(addsuffix .caught,$(FAULTS)))

$(BUILD)/pipeline_fault%.m: tacora_pipeline.m | $(BUILD)
	sed -e 's/^  FAULT       : 0;/  FAULT       : $*;/' $< > $@

$(BUILD)/message_plan_bypass.m: tacora_message.m | $(BUILD)
	sed -e 's/^  HIT_CHECKED : true;/  HIT_CHECKED : false;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.caught: $(BUILD)/%
	! timeout 300 $< > $(BUILD)/$*.log 2>&1
	grep -A2 "error trace for" $(BUILD)/$*.log
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
