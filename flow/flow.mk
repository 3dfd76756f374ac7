BUILD := build
TECH_DIR := $(BUILD)/tech

# INPUT HASHES
# Each stage depends on a file of hashes of its inputs, which is rewritten only
# when one of them changes in content, so a touched file redoes nothing.
define inputs_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE tech

# TECHNOLOGY
TECH_SCRIPTS := flow/common/tech_files.tcl flow/common/make_tech.tcl

tech: $(TECH_DIR)/manifest.txt

$(TECH_DIR)/inputs.sha: $(TECH_SCRIPTS) FORCE
	$(inputs_hash)

$(TECH_DIR)/manifest.txt: $(TECH_DIR)/inputs.sha
	tclsh flow/common/make_tech.tcl

# BANK PAIR
BANK_PAIR := $(BUILD)/bank_pair
BANK_PAIR_RTL := rtl/spm_pkg.sv rtl/bank_pair.sv rtl/bank.sv rtl/req_queue.sv \
  rtl/bank_arbiter.sv rtl/atomic_alu.sv rtl/rsp_queue.sv rtl/sram_256x64.sv \
  rtl/clock_gate.sv rtl/ring_node.sv rtl/sync_2ff.sv
BANK_PAIR_SDC := constraints/bank_pair.sdc
BANK_PAIR_COMMON := flow/bank_pair/setup.tcl flow/common/stage.tcl flow/common/tech.tcl \
  flow/common/tech_files.tcl flow/common/tech_design.tcl $(BANK_PAIR_SDC)
SS_LIBS = $(shell grep '^SS ' $(TECH_DIR)/manifest.txt | cut -d' ' -f2)

.PHONY: bank_pair-synth bank_pair-floorplan bank_pair-scan bank_pair-place
bank_pair-synth: $(BANK_PAIR)/synth.v
bank_pair-floorplan: $(BANK_PAIR)/1_floorplan.odb
bank_pair-scan: $(BANK_PAIR)/2_scan.odb
bank_pair-place: $(BANK_PAIR)/3_place.odb

$(BANK_PAIR)/synth.sha: $(BANK_PAIR_RTL) $(BANK_PAIR_SDC) tools/synth.tcl \
  flow/common/tech_files.tcl $(TECH_DIR)/manifest.txt FORCE
	$(inputs_hash)

$(BANK_PAIR)/synth.v: $(BANK_PAIR)/synth.sha
	rm -rf $(BANK_PAIR)/synth_stages
	$(SYNTHESIZE) bank_pair $@ $(BANK_PAIR)/synth_stages $(BANK_PAIR_SDC) $(BANK_PAIR_RTL) \
	  > $(BANK_PAIR)/synth.log 2>&1 || (tail -20 $(BANK_PAIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(BANK_PAIR)/synth.log

$(BANK_PAIR)/1_floorplan.sha: $(BANK_PAIR)/synth.v $(BANK_PAIR_COMMON) flow/bank_pair/floorplan.tcl \
  flow/bank_pair/pins.tcl flow/bank_pair/pdn.tcl FORCE
	$(inputs_hash)

$(BANK_PAIR)/2_scan.sha: $(BANK_PAIR)/1_floorplan.odb $(BANK_PAIR_COMMON) flow/bank_pair/scan.tcl \
  flow/common/scan.tcl FORCE
	$(inputs_hash)

$(BANK_PAIR)/3_place.sha: $(BANK_PAIR)/2_scan.odb $(BANK_PAIR_COMMON) flow/bank_pair/place.tcl \
  flow/common/scan.tcl FORCE
	$(inputs_hash)

$(BANK_PAIR)/%.odb: $(BANK_PAIR)/%.sha
	$(LAYOUT) -log $(BANK_PAIR)/$*.log flow/bank_pair/$(word 2,$(subst _, ,$*)).tcl > /dev/null \
	  || (tail -20 $(BANK_PAIR)/$*.log; exit 1)
	grep -E "^(floorplan|scan|clock|route|final):" $(BANK_PAIR)/$*.log || true

$(BANK_PAIR)/3_place.v $(BANK_PAIR)/3_place.def: $(BANK_PAIR)/3_place.odb

# PROJECT CHECKS
OPENROAD ?= openroad
CHECK_RUN = $(OPENROAD) -no_splash -threads 4 -exit
CHECKS_DIR := $(BUILD)/checks

.PHONY: check-bank_pair test-checks
check-bank_pair: $(BANK_PAIR)/3_place.odb
	CHECK_SETUP=flow/bank_pair/setup.tcl CHECK_START_DEF=$(BANK_PAIR)/2_scan.def \
	  CHECK_DEF=$(BANK_PAIR)/3_place.def $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(BANK_PAIR)/floorplan_check.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(BANK_PAIR)/floorplan_check.txt; exit $$status
	VT_DEF=$(BANK_PAIR)/3_place.def VT_REPORT=$(BANK_PAIR)/vt_report.txt \
	  $(CHECK_RUN) scripts/vt_report.tcl > $(BANK_PAIR)/vt_report.log 2>&1; status=$$?; \
	  cat $(BANK_PAIR)/vt_report.txt; tail -1 $(BANK_PAIR)/vt_report.log; exit $$status

# Each check must fail on a layout that breaks its rule: one SRAM turned to
# MX, and one inverter moved to SLVT.
test-checks: $(BANK_PAIR)/3_place.odb
	mkdir -p $(CHECKS_DIR)
	sed '0,/fakeram_256x64 + FIXED \(.*\) N ;/s//fakeram_256x64 + FIXED \1 FS ;/' \
	  $(BANK_PAIR)/3_place.def > $(CHECKS_DIR)/sram_mx.def
	if CHECK_SETUP=flow/bank_pair/setup.tcl CHECK_START_DEF=$(BANK_PAIR)/2_scan.def \
	  CHECK_DEF=$(CHECKS_DIR)/sram_mx.def $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/sram_mx.log 2>&1; then echo "floorplan check passed a flipped SRAM"; exit 1; fi
	grep 'FAIL .* is in R0 (MX)' $(CHECKS_DIR)/sram_mx.log
	sed '0,/ INVx2_ASAP7_75t_R / s// INVx2_ASAP7_75t_SL /' $(BANK_PAIR)/3_place.def > $(CHECKS_DIR)/slvt.def
	if VT_DEF=$(CHECKS_DIR)/slvt.def VT_REPORT=$(CHECKS_DIR)/slvt.txt $(CHECK_RUN) scripts/vt_report.tcl \
	  > $(CHECKS_DIR)/slvt.log 2>&1; then echo "Vt report passed an SLVT cell"; exit 1; fi
	grep '^FAIL 1 instances' $(CHECKS_DIR)/slvt.log
	@echo "test-checks: each check failed on its bad layout"

# CLOCK TREE
.PHONY: bank_pair-clock
bank_pair-clock: $(BANK_PAIR)/4_clock.odb

$(BANK_PAIR)/4_clock.sha: $(BANK_PAIR)/3_place.odb $(BANK_PAIR_COMMON) flow/bank_pair/clock.tcl \
  flow/common/scan.tcl FORCE
	$(inputs_hash)

$(BANK_PAIR)/4_clock.v $(BANK_PAIR)/4_clock.def: $(BANK_PAIR)/4_clock.odb

# ROUTING
.PHONY: bank_pair-route
bank_pair-route: $(BANK_PAIR)/5_route.odb

$(BANK_PAIR)/5_route.sha: $(BANK_PAIR)/4_clock.odb $(BANK_PAIR_COMMON) flow/bank_pair/route.tcl FORCE
	$(inputs_hash)

$(BANK_PAIR)/5_route.def: $(BANK_PAIR)/5_route.odb

# FINISH
# Fillers, the final database, netlist and GDS, and extracted parasitics.
.PHONY: bank_pair-final
bank_pair-final: $(BANK_PAIR)/6_final.odb

$(BANK_PAIR)/6_final.sha: $(BANK_PAIR)/5_route.odb $(BANK_PAIR_COMMON) flow/bank_pair/finish.tcl \
  flow/bank_pair/stream.py FORCE
	$(inputs_hash)

$(BANK_PAIR)/6_final.odb: $(BANK_PAIR)/6_final.sha
	$(LAYOUT) -log $(BANK_PAIR)/6_final.log flow/bank_pair/finish.tcl > /dev/null \
	  || (tail -20 $(BANK_PAIR)/6_final.log; exit 1)
	grep -E "^(stream|final):" $(BANK_PAIR)/6_final.log

$(BANK_PAIR)/6_final.def $(BANK_PAIR)/6_final.v $(BANK_PAIR)/6_final.gds $(BANK_PAIR)/6_final.spef: \
  $(BANK_PAIR)/6_final.odb

# VIEWS FOR THE TOP
# Abstract and one Liberty view for each corner, each corner in a layout
# session of its own. The slow session writes the abstract and runs last, so
# that the abstract is older than none of the views.
BANK_PAIR_VIEWS := $(BANK_PAIR)/views

.PHONY: bank_pair-views
bank_pair-views: $(BANK_PAIR_VIEWS)/bank_pair.lef

$(BANK_PAIR_VIEWS)/inputs.sha: $(BANK_PAIR)/6_final.odb $(BANK_PAIR_SDC) flow/bank_pair/views.tcl \
  flow/bank_pair/setup.tcl flow/common/tech.tcl flow/common/tech_files.tcl flow/common/tech_design.tcl FORCE
	$(inputs_hash)

$(BANK_PAIR_VIEWS)/bank_pair.lef: $(BANK_PAIR_VIEWS)/inputs.sha
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner $(LAYOUT) -log $(BANK_PAIR_VIEWS)/$$corner.log flow/bank_pair/views.tcl > /dev/null \
	    || (tail -20 $(BANK_PAIR_VIEWS)/$$corner.log; exit 1) || exit 1; \
	  grep -E "^views:" $(BANK_PAIR_VIEWS)/$$corner.log; \
	done

$(BANK_PAIR_VIEWS)/bank_pair_SS.lib $(BANK_PAIR_VIEWS)/bank_pair_TT.lib $(BANK_PAIR_VIEWS)/bank_pair_FF.lib: \
  $(BANK_PAIR_VIEWS)/bank_pair.lef

# PICTURE
# Drawn by OpenROAD from the DEF, since the layout tool draws none. At 0.45 um
# a pixel the picture stays small enough to keep in the documents.
.PHONY: bank_pair-picture
bank_pair-picture: $(BANK_PAIR)/6_final.png

$(BANK_PAIR)/6_final.png: $(BANK_PAIR)/6_final.odb flow/bank_pair/picture.tcl
	PICTURE_DEF=$(realpath $(BANK_PAIR))/6_final.def PICTURE_PNG=$(realpath $(BANK_PAIR))/6_final.png \
	  PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads 4 -exit \
	  flow/bank_pair/picture.tcl > $(BANK_PAIR)/6_final.png.log 2>&1 || (tail -20 $(BANK_PAIR)/6_final.png.log; exit 1)
