# HAND-OFF VIEWS
# What the cluster places the block with, gathered from each level's final
# layout under build/views: the top's GDS, which holds the partitions', and
# for each level its abstract, timing views, netlists, parasitics and the
# constraints of each mode. files.sha lists what was delivered and is
# written last.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
BANK_PAIR_HANDOFF := $(VIEWS)/bank_pair
SCRATCHPAD_HANDOFF := $(VIEWS)/scratchpad

.PHONY: views
views: $(BANK_PAIR_HANDOFF)/files.sha $(SCRATCHPAD_HANDOFF)/files.sha

$(SCRATCHPAD_VIEWS)/scratchpad_SS.lib $(SCRATCHPAD_VIEWS)/scratchpad_TT.lib $(SCRATCHPAD_VIEWS)/scratchpad_FF.lib: \
  $(SCRATCHPAD_VIEWS)/scratchpad.lef

# The folder is emptied first, so that no view of an earlier layout stays.
define handoff_start
find $(@D) -mindepth 1 ! -name inputs.sha -delete
endef

# Netlists with the func session, and one session a mode for its constraints.
define handoff_sessions
for mode in $(VIEW_MODES); do \
  VIEW_LEVEL=$(1) VIEW_MODE=$$mode VIEW_DIR=$(@D) $(LAYOUT) -log $(@D)/$$mode.log flow/common/handoff.tcl > /dev/null \
    || { tail -20 $(@D)/$$mode.log; exit 1; }; \
  grep -E '^views:' $(@D)/$$mode.log; \
done
endef

# The kit has one set of extraction rules, so every corner's parasitics are
# the finish stage's one extraction, from which the timing views were written.
define handoff_parasitics
for corner in $(VIEW_CORNERS); do cp $(2) $(@D)/$(1)_$$corner.spef; done
endef

define handoff_finish
cd $(@D) && sha256sum $$(ls | grep -v -E '^(inputs|files)\.sha$$|\.log$$') > files.sha.new && mv files.sha.new files.sha
@echo "views: $(@D), $$(wc -l < $@) files"
endef

# PARTITION
$(BANK_PAIR_HANDOFF)/inputs.sha: $(BANK_PAIR)/6_final.odb $(BANK_PAIR)/6_final.spef \
  $(BANK_PAIR_VIEWS)/bank_pair.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_PAIR_VIEWS)/bank_pair_$(corner).lib) \
  flow/bank_pair/setup.tcl flow/common/tech.tcl flow/common/tech_files.tcl $(BANK_PAIR_SDC) \
  flow/common/handoff.tcl FORCE
	$(inputs_hash)

$(BANK_PAIR_HANDOFF)/files.sha: $(BANK_PAIR_HANDOFF)/inputs.sha
	$(handoff_start)
	cp $(BANK_PAIR_VIEWS)/bank_pair.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_PAIR_VIEWS)/bank_pair_$(corner).lib) $(@D)
	$(call handoff_parasitics,bank_pair,$(BANK_PAIR)/6_final.spef)
	$(call handoff_sessions,bank_pair)
	$(handoff_finish)

# TOP
$(SCRATCHPAD_HANDOFF)/inputs.sha: $(SCRATCHPAD)/6_final.odb $(SCRATCHPAD)/6_final.gds $(SCRATCHPAD)/6_final.spef \
  $(SCRATCHPAD_VIEWS)/scratchpad.lef $(foreach corner,$(VIEW_CORNERS),$(SCRATCHPAD_VIEWS)/scratchpad_$(corner).lib) \
  $(BANK_PAIR_VIEWS)/bank_pair_SS.lib flow/scratchpad/setup.tcl flow/common/tech.tcl flow/common/tech_files.tcl \
  $(SCRATCHPAD_SDC) flow/common/handoff.tcl FORCE
	$(inputs_hash)

$(SCRATCHPAD_HANDOFF)/files.sha: $(SCRATCHPAD_HANDOFF)/inputs.sha
	$(handoff_start)
	cp $(SCRATCHPAD)/6_final.gds $(@D)/scratchpad.gds
	cp $(SCRATCHPAD_VIEWS)/scratchpad.lef $(foreach corner,$(VIEW_CORNERS),$(SCRATCHPAD_VIEWS)/scratchpad_$(corner).lib) $(@D)
	$(call handoff_parasitics,scratchpad,$(SCRATCHPAD)/6_final.spef)
	$(call handoff_sessions,scratchpad)
	$(handoff_finish)

# LIBERTY CHECK OF THE TOP
# The delivered Liberty against the timer on the routed top at SS and FF,
# with the partitions as their views. The limit is about 1% of the period,
# and the load is the one that the top's SDC puts on every output.
LIBERTY_CHECK := $(CHECKS_DIR)/liberty
LIBERTY_CHECK_CORNERS := SS FF
LIBERTY_COMPARE = python3 scripts/liberty_check.py --load 5.0 --limit 10

.PHONY: check-liberty test-check-liberty test-check-vt-sum check-pins test-check-pins
check-liberty: $(SCRATCHPAD_HANDOFF)/files.sha
	@mkdir -p $(LIBERTY_CHECK)
	@status=0; \
	for corner in $(LIBERTY_CHECK_CORNERS); do \
	  echo "=== $$corner"; \
	  LIBERTY_CORNER=$$corner LIBERTY_FIGURES=$(LIBERTY_CHECK)/$$corner.txt $(CHECK_TIMER) scripts/liberty_check.tcl \
	    > $(LIBERTY_CHECK)/$$corner.log 2>&1 || { tail -3 $(LIBERTY_CHECK)/$$corner.log; status=1; }; \
	  $(LIBERTY_COMPARE) --liberty $(SCRATCHPAD_HANDOFF)/scratchpad_$$corner.lib --figures $(LIBERTY_CHECK)/$$corner.txt \
	    --report $(LIBERTY_CHECK)/$$corner.rpt || status=1; \
	done; \
	exit $$status

# Must fail on a view of the wrong corner: the fast view against the slow
# timer's figures.
test-check-liberty:
	@mkdir -p $(BAD)
	if $(LIBERTY_COMPARE) --liberty $(SCRATCHPAD_HANDOFF)/scratchpad_FF.lib --figures $(LIBERTY_CHECK)/SS.txt \
	  --report $(BAD)/liberty_corner.rpt > $(BAD)/liberty_corner.log 2>&1; \
	  $(call expect_failure,$(BAD)/liberty_corner.log,^FAIL [0-9]+ arcs differ)

# The whole block's Vt sum must fail on a partition report with one SLVT
# instance, which the eight copies make eight.
test-check-vt-sum:
	@mkdir -p $(BAD)
	sed 's/^SLVT  *0  *0  *0\.0 /SLVT                1          0          0.1 /' $(CHECKS_DIR)/vt_bank_pair.txt > $(BAD)/vt_bank_pair_slvt.txt
	if VT_DEF=$(SCRATCHPAD)/$(SCRATCHPAD_CHECK_STAGE).def VT_REPORT=$(BAD)/vt_block_slvt.txt \
	  VT_EXTRA_LEFS=$(BANK_PAIR_VIEWS)/bank_pair.lef VT_PARTITIONS="bank_pair $(BAD)/vt_bank_pair_slvt.txt" \
	  $(CHECK_RUN) scripts/vt_report.tcl > $(BAD)/vt_block_slvt.log 2>&1; \
	  $(call expect_failure,$(BAD)/vt_block_slvt.log,^FAIL 8 instances)

# PINS OF THE TOP
# The final layout's pins against the pin table: each on its edge and
# layers, and the groups north to south in the table's order.
check-pins:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_pins.py --table constraints/scratchpad.pins \
	  --def $(SCRATCHPAD)/$(SCRATCHPAD_CHECK_STAGE).def --report $(CHECKS_DIR)/pins.txt

# Must fail on a table that lists core 2 after core 3.
test-check-pins:
	@mkdir -p $(BAD)
	awk '$$1 == "core2" {held = held $$0 "\n"; next} seen && $$1 != "core3" && held != "" {printf "%s", held; held = ""} \
	  $$1 == "core3" {seen = 1} {print}' constraints/scratchpad.pins > $(BAD)/pins_swapped.pins
	if python3 scripts/check_pins.py --table $(BAD)/pins_swapped.pins --def $(SCRATCHPAD)/$(SCRATCHPAD_CHECK_STAGE).def \
	  --report $(BAD)/pins_swapped.txt > $(BAD)/pins_swapped.log 2>&1; \
	  $(call expect_failure,$(BAD)/pins_swapped.log,^FAIL core2 reaches)
