# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
# Every tool run is held to 4 threads.
THREADS := 4

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim
EQUIVALENCE = eqcheck

# EQUIVALENCE CHECK OF THE PLACED PARTITION
# The reference is the RTL without the scan outputs, and the placed netlist
# loses them too; scan_en is held at 0, so the swapped flops act as plain ones.
# eqcheck refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
# EQ_STAGE names the layout stage whose netlist is proved.
EQ_STAGE ?= 3_place
EQ_DIR = $(realpath $(BUILD))/bank_pair/eqcheck_$(EQ_STAGE)

.PHONY: equivalence-bank_pair
equivalence-bank_pair: $(BUILD)/bank_pair/$(EQ_STAGE).v $(BUILD)/bank_pair/synth.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top bank_pair $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(BANK_PAIR_RTL)
	tclsh scripts/strip_ports.tcl $(BUILD)/bank_pair/$(EQ_STAGE).v bank_pair scan_out $(EQ_DIR)/in/placed.v
	tclsh tools/eqcheck_job.tcl $(EQ_DIR)/job.yaml rtl $(realpath $(BUILD))/bank_pair/synth_stages $(SS_LIBS)
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# A later layout stage is proved against the placed netlist, which the rule
# above proves against the RTL; the two proofs chain.
EQ_LATER ?= 4_clock
EQ_LATER_DIR = $(realpath $(BUILD))/bank_pair/eqcheck_$(EQ_LATER)_vs_3_place

.PHONY: equivalence-bank_pair-later
equivalence-bank_pair-later: $(BUILD)/bank_pair/$(EQ_LATER).v $(BUILD)/bank_pair/3_place.v
	rm -rf $(EQ_LATER_DIR) && mkdir -p $(EQ_LATER_DIR)/in
	tclsh scripts/strip_ports.tcl $(BUILD)/bank_pair/3_place.v bank_pair scan_out $(EQ_LATER_DIR)/in/golden.v
	tclsh scripts/strip_ports.tcl $(BUILD)/bank_pair/$(EQ_LATER).v bank_pair scan_out $(EQ_LATER_DIR)/in/candidate.v
	tclsh tools/eqcheck_job.tcl $(EQ_LATER_DIR)/job.yaml netlist $(SS_LIBS)
	cd $(EQ_LATER_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status

# TOOL PRESENCE
# Landing checks stop at once when a tool is missing, rather than failing
# later with a less direct message.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
