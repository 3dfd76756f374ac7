include tools/checks.mk

# PROJECT CHECKS BEYOND SIGN-OFF
# Each check fails when an input is missing. The layout stage whose netlist
# and DEF are checked can be chosen, for instance SCRATCHPAD_CHECK_STAGE=3_place
# before the top is routed.
BANK_PAIR_CHECK_STAGE ?= 6_final
SCRATCHPAD_CHECK_STAGE ?= 6_final
BANK_PAIR_CHECK_NETLIST = $(BUILD)/bank_pair/$(BANK_PAIR_CHECK_STAGE).v
SCRATCHPAD_CHECK_NETLIST = $(BUILD)/scratchpad/$(SCRATCHPAD_CHECK_STAGE).v

SIGNOFF_OUT ?= build/signoff
BANK_PAIR_SIGNOFF = $(SIGNOFF_OUT)/bank_pair
SCRATCHPAD_SIGNOFF = $(SIGNOFF_OUT)/scratchpad

CHECK_TARGETS := check-scan-bank_pair check-scan-scratchpad check-reset-bank_pair check-reset-scratchpad \
  check-flat-timing check-ir-drop check-channels check-clock-slew check-vt

.PHONY: checks $(CHECK_TARGETS)
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: every check passed"

# CELL MODELS
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODEL := tb/models/fakeram_256x64.sv

$(CHECK_CELLS): scripts/kit_cells.py
	python3 scripts/kit_cells.py $(KIT_MODEL_DIR) $@

# SCAN SHIFT
# Every chain of the stitched netlist, at the top with the partition's
# netlist linked into its eight instances.
check-scan-bank_pair: $(CHECK_CELLS)
	python3 scripts/scan_shift.py --netlist $(BANK_PAIR_CHECK_NETLIST) --top bank_pair \
	  --cells $(CHECK_CELLS) --models $(SRAM_MODEL) --simulator "$(CHECK_SIMULATE_NETLIST)" \
	  --out $(CHECKS_DIR)/scan_bank_pair

check-scan-scratchpad: $(CHECK_CELLS)
	python3 scripts/scan_shift.py --netlist $(SCRATCHPAD_CHECK_NETLIST) --top scratchpad \
	  --partition-netlist $(BANK_PAIR_CHECK_NETLIST) --cells $(CHECK_CELLS) --models $(SRAM_MODEL) \
	  --simulator "$(CHECK_SIMULATE_NETLIST)" --out $(CHECKS_DIR)/scan_scratchpad

# RESET FROM UNKNOWN
# RTL and synthesized netlist of each level; at the top the partitions are
# their synthesized netlist.
SCRATCHPAD_ALL_RTL = $(SCRATCHPAD_RTL) $(filter-out $(SCRATCHPAD_RTL),$(BANK_PAIR_RTL))
RESET_CHECK = python3 scripts/reset_x.py --interface doc/interface.rst

check-reset-bank_pair: $(CHECK_CELLS)
	$(RESET_CHECK) --level bank_pair --ports $(BANK_PAIR)/synth.v --simulator "$(CHECK_SIMULATE_RTL)" \
	  --out $(CHECKS_DIR)/reset_bank_pair_rtl $(CHECK_CELLS) $(SRAM_MODEL) $(BANK_PAIR_RTL)
	$(RESET_CHECK) --level bank_pair --ports $(BANK_PAIR)/synth.v --simulator "$(CHECK_SIMULATE_NETLIST)" \
	  --out $(CHECKS_DIR)/reset_bank_pair_synth $(CHECK_CELLS) $(SRAM_MODEL) $(BANK_PAIR)/synth.v

check-reset-scratchpad: $(CHECK_CELLS)
	$(RESET_CHECK) --level scratchpad --ports $(SCRATCHPAD)/synth.v --simulator "$(CHECK_SIMULATE_RTL)" \
	  --out $(CHECKS_DIR)/reset_scratchpad_rtl $(CHECK_CELLS) $(SRAM_MODEL) $(SCRATCHPAD_ALL_RTL)
	$(RESET_CHECK) --level scratchpad --ports $(SCRATCHPAD)/synth.v --simulator "$(CHECK_SIMULATE_NETLIST)" \
	  --out $(CHECKS_DIR)/reset_scratchpad_synth $(CHECK_CELLS) $(SRAM_MODEL) $(SCRATCHPAD)/synth.v \
	  $(BANK_PAIR)/synth.v

# FLAT TIMING
# Both levels' final netlists and extracted parasitics from their sign-off
# runs, one session a corner: slow cells with the slow extraction, fast with
# the fast one.
FLAT_CORNERS := SS:SS FF:FF
flat_inputs = FLAT_CORNER=$(word 1,$(subst :, ,$(1))) \
  FLAT_TOP_NETLIST=$(SCRATCHPAD_SIGNOFF)/layout/final.v \
  FLAT_PARTITION_NETLIST=$(BANK_PAIR_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(SCRATCHPAD_SIGNOFF)/parasitics/$(word 2,$(subst :, ,$(1))).spef \
  FLAT_PARTITION_SPEF=$(BANK_PAIR_SIGNOFF)/parasitics/$(word 2,$(subst :, ,$(1))).spef \
  FLAT_SDC=$(SCRATCHPAD_SDC)

check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat-timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-run FLAT_SCRIPT=scripts/flat_timing.tcl FLAT_RUN_CORNER=$$corner \
	    FLAT_RUN_DIR=$(CHECKS_DIR)/flat-timing || status=1; \
	done; \
	exit $$status

.PHONY: flat-run
flat-run:
	$(call flat_inputs,$(FLAT_RUN_CORNER)) FLAT_REPORT=$(FLAT_RUN_DIR)/$(word 1,$(subst :, ,$(FLAT_RUN_CORNER))).rpt \
	  $(CHECK_TIMER) $(FLAT_SCRIPT) > $(FLAT_RUN_DIR)/$(word 1,$(subst :, ,$(FLAT_RUN_CORNER))).log 2>&1; \
	  status=$$?; grep -E '^(flat timing|PASS|FAIL)' $(FLAT_RUN_DIR)/$(word 1,$(subst :, ,$(FLAT_RUN_CORNER))).log || \
	  tail -3 $(FLAT_RUN_DIR)/$(word 1,$(subst :, ,$(FLAT_RUN_CORNER))).log; exit $$status

# CLOCK INSERTION AND SKEW
# Figures for the integration notes, with no pass or fail, so this target is
# not part of make checks. The partition is timed alone from its routed
# database, and both levels flat as for flat timing, one session a corner.
# Both read the parasitics of the sign-off runs.
CLOCK_CORNERS := SS TT FF
CLOCK_DIR := $(BUILD)/clock_insertion
CLOCK_PARTITION_DB ?= $(BANK_PAIR)/6_final.odb

.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(CLOCK_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_LEVEL=partition CLOCK_CORNER=$$corner CLOCK_ROWS=$(CLOCK_DIR)/partition_$$corner.txt \
	    CLOCK_PARTITION_DB=$(CLOCK_PARTITION_DB) CLOCK_PARTITION_SPEF=$(BANK_PAIR_SIGNOFF)/parasitics/$$corner.spef \
	    $(CHECK_TIMER) scripts/clock_insertion.tcl > $(CLOCK_DIR)/partition_$$corner.log 2>&1 \
	    || { tail -3 $(CLOCK_DIR)/partition_$$corner.log; exit 1; }; \
	  $(call flat_inputs,$$corner:$$corner) CLOCK_LEVEL=flat CLOCK_CORNER=$$corner CLOCK_ROWS=$(CLOCK_DIR)/flat_$$corner.txt \
	    $(CHECK_TIMER) scripts/clock_insertion.tcl > $(CLOCK_DIR)/flat_$$corner.log 2>&1 \
	    || { tail -3 $(CLOCK_DIR)/flat_$$corner.log; exit 1; }; \
	done
	@( printf '%-6s %-9s %-8s %-26s %7s %7s %7s %7s\n' corner level clock pins count min_ps mean_ps max_ps; \
	  for corner in $(CLOCK_CORNERS); do cat $(CLOCK_DIR)/partition_$$corner.txt $(CLOCK_DIR)/flat_$$corner.txt; done ) \
	  > $(CLOCK_DIR)/insertion.txt
	@cat $(CLOCK_DIR)/insertion.txt

# IR DROP OF BOTH LEVELS
check-ir-drop:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/ir_drop_sum.py --top-report $(SCRATCHPAD_SIGNOFF)/report.json \
	  --partition-report $(BANK_PAIR_SIGNOFF)/report.json --report $(CHECKS_DIR)/ir_drop_sum.txt

# CHANNELS BETWEEN PARTITIONS
check-channels:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/channel_widths.py --def $(BUILD)/scratchpad/$(SCRATCHPAD_CHECK_STAGE).def \
	  --lef $(BANK_PAIR_VIEWS)/bank_pair.lef --report $(CHECKS_DIR)/channel_widths.txt

# CLOCK-PATH SLEW
# Measured only where an SDC limits it. No SDC does, so this check stands
# until one does and fails then, because the measurement is not written.
check-clock-slew:
	@if grep -n -E 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	  echo "FAIL an SDC limits the clock-path slew, and no script measures it"; exit 1; fi
	@echo "PASS no SDC sets a clock-path slew limit, so there is none to measure"

# VT REPORT OF EACH LEVEL AND OF THE WHOLE BLOCK
# The top's DEF holds the partitions as blocks, so their abstract is read too,
# and the partition's report is added once for each of them.
check-vt:
	@mkdir -p $(CHECKS_DIR)
	VT_DEF=$(BUILD)/bank_pair/$(BANK_PAIR_CHECK_STAGE).def VT_REPORT=$(CHECKS_DIR)/vt_bank_pair.txt \
	  $(CHECK_RUN) scripts/vt_report.tcl > $(CHECKS_DIR)/vt_bank_pair.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/vt_bank_pair.log || tail -3 $(CHECKS_DIR)/vt_bank_pair.log; exit $$status
	VT_DEF=$(BUILD)/scratchpad/$(SCRATCHPAD_CHECK_STAGE).def VT_REPORT=$(CHECKS_DIR)/vt_scratchpad.txt \
	  VT_EXTRA_LEFS=$(BANK_PAIR_VIEWS)/bank_pair.lef VT_PARTITIONS="bank_pair $(CHECKS_DIR)/vt_bank_pair.txt" \
	  $(CHECK_RUN) scripts/vt_report.tcl > $(CHECKS_DIR)/vt_scratchpad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/vt_scratchpad.log || tail -3 $(CHECKS_DIR)/vt_scratchpad.log; exit $$status

# WHOLE SIGN-OFF
# A fresh clone of the committed tree is built to GDS at both levels, each
# level then gets one whole sign-off run of its own, and the checks above
# follow. Each run renews the sign-off record of its figures, which the
# clone leaves beside the logs for the repository's runs/signoff.csv. Every step runs even after a failure, and the target fails unless
# both levels give SIGNOFF PASS and every check passes.
SIGNOFF_TREE := $(BUILD)/signoff_tree
SIGNOFF_FINALS ?= $(BANK_PAIR)/6_final.gds $(SCRATCHPAD)/6_final.gds

.PHONY: signoff signoff-levels
signoff:
	rm -rf $(SIGNOFF_TREE)
	git clone -q . $(SIGNOFF_TREE)
	git -C $(SIGNOFF_TREE) log -1 --format='sign-off of %H %s'
	$(MAKE) -C $(SIGNOFF_TREE) signoff-levels

signoff-levels:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SIGNOFF_FINALS) views || status=1; \
	for level in bank_pair scratchpad; do \
	  echo "=== signoff $$level"; \
	  signoff run signoff/$$level.toml -j 4 --record --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	cp runs/signoff.csv $(SIGNOFF_OUT)/signoff.csv; \
	echo "renewed sign-off record in $(SIGNOFF_OUT)/signoff.csv"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) checks || status=1; \
	exit $$status

# BAD INPUTS
# Each check must fail on an input that breaks its rule, built here under
# build/checks/bad: a scan flop whose enable is tied off, a ring node whose
# frame valid is not reset, a partition moved 2 um east, IR drops of 2.2%
# and 1.0% on one rail, and for flat timing a top without its clock tree or
# parasitics, a partition SPEF without one of its loaded nets, one without
# its part of a net on a partition pin, and a missing parasitics file.
BAD := $(CHECKS_DIR)/bad
BAD_PARTITION_NETLIST ?= $(BUILD)/bank_pair/3_place.v
BAD_TOP_NETLIST ?= $(BUILD)/scratchpad/3_place.v
BAD_FLAT_PARTITION ?= $(BUILD)/bank_pair/6_final
BAD_FLAT_TOP ?= $(BUILD)/scratchpad/6_final

.PHONY: test-project-checks test-check-scan test-check-reset test-check-channels test-check-ir-drop \
  test-check-flat-timing
test-project-checks: test-check-scan test-check-reset test-check-channels test-check-ir-drop \
  test-check-flat-timing
	@echo "test-project-checks: each check failed on its bad input"

# expect_failure LOG PATTERN: the command before it failed and its log says why
expect_failure = then echo "the check passed a bad input"; exit 1; fi; grep -E '$(2)' $(1)

test-check-scan: $(CHECK_CELLS)
	@mkdir -p $(BAD)
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(BAD_PARTITION_NETLIST) > $(BAD)/scan_enable_tied.v
	if python3 scripts/scan_shift.py --netlist $(BAD)/scan_enable_tied.v --top bank_pair --cells $(CHECK_CELLS) \
	  --models $(SRAM_MODEL) --simulator "$(CHECK_SIMULATE_NETLIST)" --out $(BAD)/scan_enable_tied \
	  > $(BAD)/scan_enable_tied.log 2>&1; $(call expect_failure,$(BAD)/scan_enable_tied.log,FAIL.* 1 chains wrong)

test-check-reset: $(CHECK_CELLS)
	@mkdir -p $(BAD)
	sed "/ring_out_valid <= 1'b0;/d" rtl/ring_node.sv > $(BAD)/ring_node.sv
	if $(RESET_CHECK) --level bank_pair --ports $(BANK_PAIR)/synth.v --simulator "$(CHECK_SIMULATE_RTL)" \
	  --out $(BAD)/reset_ring_node $(CHECK_CELLS) $(SRAM_MODEL) \
	  $(filter-out rtl/ring_node.sv,$(BANK_PAIR_RTL)) $(BAD)/ring_node.sv \
	  > $(BAD)/reset_ring_node.log 2>&1; $(call expect_failure,$(BAD)/reset_ring_node.log,^ring_out_valid .* [1-9][0-9]* +[0-9.]+$$)

test-check-channels:
	@mkdir -p $(BAD)
	awk '/- u_part_0 bank_pair/ { $$7 = $$7 + 2000 } { print }' $(BUILD)/scratchpad/3_place.def > $(BAD)/channel_wide.def
	if python3 scripts/channel_widths.py --def $(BAD)/channel_wide.def --lef $(BANK_PAIR_VIEWS)/bank_pair.lef \
	  --report $(BAD)/channel_wide.txt > $(BAD)/channel_wide.log 2>&1; \
	  $(call expect_failure,$(BAD)/channel_wide.log,u_part_1 \| u_part_0 +13\.718  FAIL)

test-check-ir-drop:
	@mkdir -p $(BAD)/ir_top $(BAD)/ir_partition
	echo '{"verdict": "SIGNOFF FAIL", "figures": {"ir_drop_pct": 2.2}, "checks": {"ir": {"items": [{"name": "VDD", "text": "2.2 % of the supply"}, {"name": "VSS", "text": "1.5 % of the supply"}]}}}' > $(BAD)/ir_top/report.json
	echo '{"verdict": "SIGNOFF PASS", "figures": {"ir_drop_pct": 1.0}, "checks": {"ir": {"items": []}}}' > $(BAD)/ir_partition/report.json
	if python3 scripts/ir_drop_sum.py --top-report $(BAD)/ir_top/report.json --partition-report $(BAD)/ir_partition/report.json \
	  --report $(BAD)/ir_drop_sum.txt > $(BAD)/ir_drop_sum.log 2>&1; \
	  $(call expect_failure,$(BAD)/ir_drop_sum.log,^VDD .* 3\.200 .*FAIL)

# The top's placed netlist has no clock tree. An SPEF with the clock port's
# net alone stands for its parasitics, and the partition is its routed stage.
$(BAD)/clock_net.spef:
	@mkdir -p $(BAD)
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "scratchpad"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
	  '*VERSION ""' '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' '*T_UNIT 1 PS' \
	  '*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' '*D_NET clk 0' '*CONN' '*P clk I' '*END' > $@

bad_flat = FLAT_CORNER=SS FLAT_TOP_NETLIST=$(BAD_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(BAD_FLAT_PARTITION).v \
  FLAT_TOP_SPEF=$(1) FLAT_PARTITION_SPEF=$(BAD_FLAT_PARTITION).spef FLAT_SDC=$(SCRATCHPAD_SDC)

# The first net in the partition's SPEF that has a driver and a load, and no
# port, is taken out. Its name goes to net_removed.name for the report check.
$(BAD)/net_removed.spef: $(BAD_FLAT_PARTITION).spef
	@mkdir -p $(BAD)
	awk '$$1 == "*NAME_MAP" { in_map = 1 } \
	  in_map && $$1 ~ /^\*[0-9]+$$/ { name[$$1] = $$2 } \
	  in_map && $$1 ~ /^\*[A-Z]/ && $$1 != "*NAME_MAP" { in_map = 0 } \
	  $$1 == "*D_NET" { block = $$0 "\n"; in_net = 1; ports = 0; pins = 0; net = $$2; next } \
	  in_net { block = block $$0 "\n" } \
	  in_net && $$1 == "*P" { ports++ } \
	  in_net && $$1 == "*I" { pins++ } \
	  in_net && $$1 == "*END" { in_net = 0; \
	    if (!removed && ports == 0 && pins > 1) { removed = 1; print name[net] > "$(BAD)/net_removed.name"; next } \
	    printf "%s", block; next } \
	  !in_net { print }' $< > $@
	test -s $(BAD)/net_removed.name

# The partition's part of ring_out_valid, a net on a partition pin, is taken
# out, so its loads in the top lose their path to the driver.
$(BAD)/port_net_removed.spef: $(BAD_FLAT_PARTITION).spef
	@mkdir -p $(BAD)
	awk '$$2 == "ring_out_valid" && !net { net = $$1 } \
	  $$1 == "*D_NET" { skip = ($$2 == net) } \
	  !skip { print } \
	  $$1 == "*END" { skip = 0 }' $< > $@
	! cmp -s $< $@

bad_flat_routed = FLAT_CORNER=SS FLAT_TOP_NETLIST=$(BAD_FLAT_TOP).v FLAT_PARTITION_NETLIST=$(BAD_FLAT_PARTITION).v \
  FLAT_TOP_SPEF=$(BAD_FLAT_TOP).spef FLAT_PARTITION_SPEF=$(1) FLAT_SDC=$(SCRATCHPAD_SDC)

test-check-flat-timing: $(BAD)/clock_net.spef $(BAD)/net_removed.spef $(BAD)/port_net_removed.spef
	if $(call bad_flat,$(BAD)/clock_net.spef) FLAT_REPORT=$(BAD)/flat_timing.rpt $(CHECK_TIMER) scripts/flat_timing.tcl \
	  > $(BAD)/flat_timing.log 2>&1; $(call expect_failure,$(BAD)/flat_timing.log,FAIL flat timing at SS: negative slack)
	if $(call bad_flat,$(BAD)/missing.spef) FLAT_REPORT=$(BAD)/flat_missing.rpt $(CHECK_TIMER) scripts/flat_timing.tcl \
	  > $(BAD)/flat_missing.log 2>&1; $(call expect_failure,$(BAD)/flat_missing.log,FAIL FLAT_TOP_SPEF: missing file)
	if $(call bad_flat_routed,$(BAD)/net_removed.spef) FLAT_REPORT=$(BAD)/flat_net_removed.rpt $(CHECK_TIMER) \
	  scripts/flat_timing.tcl > $(BAD)/flat_net_removed.log 2>&1; \
	  $(call expect_failure,$(BAD)/flat_net_removed.log,FAIL flat timing at SS: 8 loaded drivers without full parasitics)
	grep -F "/$$(cat $(BAD)/net_removed.name)" $(BAD)/flat_net_removed.rpt
	if $(call bad_flat_routed,$(BAD)/port_net_removed.spef) FLAT_REPORT=$(BAD)/flat_port_net_removed.rpt $(CHECK_TIMER) \
	  scripts/flat_timing.tcl > $(BAD)/flat_port_net_removed.log 2>&1; \
	  $(call expect_failure,$(BAD)/flat_port_net_removed.log,FAIL flat timing at SS: 8 loads on partition pin nets without parasitics)

# CELLS BY CLASS
# Each level's placed instances by the layout step that added them. No limit
# is judged here.
.PHONY: cell-classes
cell-classes:
	@mkdir -p $(CHECKS_DIR)
	@for level in bank_pair scratchpad; do \
	  python3 scripts/cell_classes.py --def $(BUILD)/$$level/6_final.def > $(CHECKS_DIR)/cell_classes_$$level.txt || exit 1; \
	  echo "=== $$level"; cat $(CHECKS_DIR)/cell_classes_$$level.txt; \
	done
