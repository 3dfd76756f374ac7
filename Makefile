.DEFAULT_GOAL := all

include flow/flow.mk
include tools/tools.mk
include flow/scratchpad/scratchpad.mk
include model/model.mk
include scripts/checks.mk

.PHONY: all
all: bank_pair-place

# LANDING CHECKS
# Function of both levels, then the early sign-off of the partition's placed
# layout and of the top's synthesized netlist. Each run has its own folder.
SIGNOFF_OUT := build/signoff

.PHONY: ci-function-scratchpad ci-function-bank_pair ci-early-bank_pair ci-early-scratchpad
ci-function-scratchpad ci-function-bank_pair: ci-function-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/$*.function

ci-early-bank_pair: $(BUILD)/bank_pair/3_place.def
	signoff run signoff/bank_pair.toml -j 4 --early $< --out $(SIGNOFF_OUT)/bank_pair.early

ci-early-scratchpad: $(BUILD)/scratchpad/synth.v
	signoff run signoff/scratchpad.toml -j 4 --early $< --out $(SIGNOFF_OUT)/scratchpad.early
