.DEFAULT_GOAL := all

include flow/flow.mk
include tools/tools.mk
include flow/scratchpad/scratchpad.mk
include flow/views.mk
include model/model.mk
include scripts/checks.mk

.PHONY: all
all: bank_pair-place

# LANDING CHECKS
# Function of both levels with the top's coverage and mutants, then the early sign-off of the partition's placed
# layout and of the top's synthesized netlist. Each run has its own folder.
SIGNOFF_OUT := build/signoff

.PHONY: ci-function-scratchpad ci-function-bank_pair ci-early-bank_pair ci-early-scratchpad
# The top's coverage and mutants are taken over the RTL of both levels.
ci-function-scratchpad:
	signoff run signoff/scratchpad.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/scratchpad.function

ci-function-bank_pair:
	signoff run signoff/bank_pair.toml -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/bank_pair.function

ci-early-bank_pair: $(BUILD)/bank_pair/3_place.def
	signoff run signoff/bank_pair.toml -j 4 --early $< --out $(SIGNOFF_OUT)/bank_pair.early

# The landing checks do not route the partition, so the top is synthesized
# for its early run against a black box cut from the partition's synthesized
# netlist, whose ports are those of the abstract.
CI_DIR := $(BUILD)/ci

$(CI_DIR)/bank_pair_box.v: $(BANK_PAIR)/synth.v
	mkdir -p $(@D)
	( echo '(* blackbox *)'; \
	  awk '/^module bank_pair[ (]/ {keep = 1} keep && /^ *(wire|assign)/ {exit} keep {print}' $<; \
	  echo endmodule ) > $@

$(CI_DIR)/scratchpad_synth.v: $(CI_DIR)/bank_pair_box.v $(SCRATCHPAD_RTL) $(SCRATCHPAD_SDC) tools/synth.tcl
	rm -rf $(CI_DIR)/scratchpad_stages
	$(SYNTHESIZE) scratchpad $@ $(CI_DIR)/scratchpad_stages $(SCRATCHPAD_SDC) $(SCRATCHPAD_RTL) \
	  $(CI_DIR)/bank_pair_box.v > $(CI_DIR)/scratchpad_synth.log 2>&1 || (tail -20 $(CI_DIR)/scratchpad_synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(CI_DIR)/scratchpad_synth.log

ci-early-scratchpad: $(CI_DIR)/scratchpad_synth.v
	signoff run signoff/scratchpad.toml -j 4 --early $< --out $(SIGNOFF_OUT)/scratchpad.early
