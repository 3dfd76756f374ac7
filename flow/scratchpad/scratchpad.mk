# SCRATCHPAD TOP
SCRATCHPAD := $(BUILD)/scratchpad
SCRATCHPAD_BOX := $(SCRATCHPAD)/bank_pair_box.v
SCRATCHPAD_RTL := rtl/spm_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv \
  rtl/clock_gate.sv rtl/ring_node.sv rtl/port_stage.sv rtl/landing_buffer.sv \
  rtl/port_merge.sv rtl/slot_allocator.sv rtl/scratchpad.sv
SCRATCHPAD_SDC := constraints/scratchpad.sdc
SCRATCHPAD_COMMON := flow/scratchpad/setup.tcl flow/common/stage.tcl flow/common/tech.tcl \
  flow/common/tech_files.tcl flow/common/tech_design.tcl $(SCRATCHPAD_SDC) \
  $(BANK_PAIR_VIEWS)/bank_pair.lef $(BANK_PAIR_VIEWS)/bank_pair_SS.lib

.PHONY: scratchpad-box scratchpad-synth scratchpad-floorplan scratchpad-scan \
  scratchpad-place scratchpad-groute scratchpad-clock scratchpad-route scratchpad-eco scratchpad-picture
scratchpad-box: $(SCRATCHPAD_BOX)
scratchpad-synth: $(SCRATCHPAD)/synth.v
scratchpad-floorplan: $(SCRATCHPAD)/1_floorplan.odb
scratchpad-scan: $(SCRATCHPAD)/2_scan.odb
scratchpad-place: $(SCRATCHPAD)/3_place.odb
scratchpad-groute: $(SCRATCHPAD)/4_groute.odb
scratchpad-clock: $(SCRATCHPAD)/5_clock.odb
scratchpad-route: $(SCRATCHPAD)/6_route.odb
scratchpad-eco: $(SCRATCHPAD)/6_eco.odb $(SCRATCHPAD)/6_eco_modes.txt
scratchpad-picture: $(SCRATCHPAD)/3_place.png

# PARTITION BOX
# The top is built on the partition's abstract and timing views. Synthesis
# takes a black box with the abstract's ports.
$(SCRATCHPAD)/box.sha: $(BANK_PAIR_VIEWS)/bank_pair.lef flow/scratchpad/box.tcl flow/scratchpad/setup.tcl FORCE
	$(inputs_hash)

$(SCRATCHPAD_BOX): $(SCRATCHPAD)/box.sha
	$(LAYOUT) -log $(SCRATCHPAD)/box.log flow/scratchpad/box.tcl > /dev/null || (tail -20 $(SCRATCHPAD)/box.log; exit 1)

# SYNTHESIS
# The partitions stay black boxes, one cell each.
$(SCRATCHPAD)/synth.sha: $(SCRATCHPAD_RTL) $(SCRATCHPAD_SDC) $(SCRATCHPAD_BOX) \
  tools/synth.tcl flow/common/tech_files.tcl $(TECH_DIR)/manifest.txt FORCE
	$(inputs_hash)

$(SCRATCHPAD)/synth.v: $(SCRATCHPAD)/synth.sha
	rm -rf $(SCRATCHPAD)/synth_stages
	$(SYNTHESIZE) scratchpad $@ $(SCRATCHPAD)/synth_stages $(SCRATCHPAD_SDC) $(SCRATCHPAD_RTL) \
	  $(SCRATCHPAD_BOX) > $(SCRATCHPAD)/synth.log 2>&1 || (tail -20 $(SCRATCHPAD)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SCRATCHPAD)/synth.log

# LAYOUT STAGES
$(SCRATCHPAD)/1_floorplan.sha: $(SCRATCHPAD)/synth.v $(SCRATCHPAD_COMMON) flow/scratchpad/floorplan.tcl \
  flow/scratchpad/pdn.tcl flow/scratchpad/pins.tcl constraints/scratchpad.pins FORCE
	$(inputs_hash)

$(SCRATCHPAD)/2_scan.sha: $(SCRATCHPAD)/1_floorplan.odb $(SCRATCHPAD_COMMON) flow/scratchpad/scan.tcl \
  flow/scratchpad/scan_top.tcl flow/common/scan.tcl FORCE
	$(inputs_hash)

$(SCRATCHPAD)/3_place.sha: $(SCRATCHPAD)/2_scan.odb $(SCRATCHPAD_COMMON) flow/scratchpad/place.tcl \
  flow/scratchpad/regions.tcl flow/scratchpad/ideal_clock.tcl flow/scratchpad/scan_top.tcl flow/common/scan.tcl FORCE
	$(inputs_hash)

$(SCRATCHPAD)/4_groute.sha: $(SCRATCHPAD)/3_place.odb $(SCRATCHPAD_COMMON) flow/scratchpad/groute.tcl \
  flow/scratchpad/ideal_clock.tcl FORCE
	$(inputs_hash)

$(SCRATCHPAD)/5_clock.sha: $(SCRATCHPAD)/4_groute.odb $(SCRATCHPAD_COMMON) flow/scratchpad/clock.tcl \
  flow/scratchpad/ideal_clock.tcl flow/scratchpad/scan_top.tcl flow/common/scan.tcl \
  $(BANK_PAIR_VIEWS)/bank_pair_FF.lib FORCE
	$(inputs_hash)

$(SCRATCHPAD)/6_route.sha: $(SCRATCHPAD)/5_clock.odb $(SCRATCHPAD_COMMON) flow/scratchpad/route.tcl \
  $(BANK_PAIR_VIEWS)/bank_pair_FF.lib FORCE
	$(inputs_hash)

# Hold in both modes at SS and FF, mended by delay cells on the routed layout.
# The ECO's setup repair is a hook of the layout tool.
$(SCRATCHPAD)/6_eco.sha: $(SCRATCHPAD)/6_route.odb $(SCRATCHPAD_COMMON) flow/scratchpad/eco.tcl \
  tools/layout_hooks.tcl $(BANK_PAIR_VIEWS)/bank_pair_FF.lib FORCE
	$(inputs_hash)

$(SCRATCHPAD)/%.odb: $(SCRATCHPAD)/%.sha
	$(LAYOUT) -log $(SCRATCHPAD)/$*.log flow/scratchpad/$(word 2,$(subst _, ,$*)).tcl > /dev/null \
	  || (tail -20 $(SCRATCHPAD)/$*.log; exit 1)
	grep -E '^(floorplan|scan|place|ideal clock|groute|clock|route|eco):' $(SCRATCHPAD)/$*.log || true

$(SCRATCHPAD)/3_place.v $(SCRATCHPAD)/3_place.def: $(SCRATCHPAD)/3_place.odb
$(SCRATCHPAD)/4_groute.def: $(SCRATCHPAD)/4_groute.odb
$(SCRATCHPAD)/5_clock.v $(SCRATCHPAD)/5_clock.def: $(SCRATCHPAD)/5_clock.odb
$(SCRATCHPAD)/6_route.def $(SCRATCHPAD)/6_route.spef: $(SCRATCHPAD)/6_route.odb
$(SCRATCHPAD)/6_eco.def $(SCRATCHPAD)/6_eco.spef: $(SCRATCHPAD)/6_eco.odb

# TIMING BY MODE
# A routed stage's setup and hold in each mode at each corner, one session
# apiece, on the stage's own extracted parasitics.
TIMING_MODES := func shift
TIMING_CORNERS := SS FF

$(SCRATCHPAD)/%_modes.txt: $(SCRATCHPAD)/%.odb flow/scratchpad/mode_timing.tcl $(SCRATCHPAD_SDC) \
  $(BANK_PAIR_VIEWS)/bank_pair_SS.lib $(BANK_PAIR_VIEWS)/bank_pair_FF.lib
	rm -f $@.new
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  TIMING_STAGE=$* TIMING_MODE=$$mode TIMING_CORNER=$$corner $(LAYOUT) -log $(SCRATCHPAD)/$*_$${mode}_$$corner.log \
	    flow/scratchpad/mode_timing.tcl > /dev/null || { tail -20 $(SCRATCHPAD)/$*_$${mode}_$$corner.log; exit 1; }; \
	  grep -E '^timing:' $(SCRATCHPAD)/$*_$${mode}_$$corner.log >> $@.new; \
	done; done
	mv $@.new $@
	cat $@

# PICTURE
# Drawn by OpenROAD from the DEF, since the layout tool draws none.
$(SCRATCHPAD)/%.png: $(SCRATCHPAD)/%.odb flow/scratchpad/picture.tcl
	PICTURE_DEF=$(realpath $(SCRATCHPAD))/$*.def PICTURE_PNG=$(realpath $(SCRATCHPAD))/$*.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scratchpad/picture.tcl > $(SCRATCHPAD)/$*.png.log 2>&1 \
	  || (tail -20 $(SCRATCHPAD)/$*.png.log; exit 1)

# FINISH
# Fillers, the final database, netlist, GDS and parasitics come from one
# session. Each corner is then timed in a session of its own. A failed finish
# leaves no database, so that the next call runs it again.
.PHONY: scratchpad-final
scratchpad-final: $(SCRATCHPAD)/6_final.odb $(SCRATCHPAD)/6_final_SS.rpt $(SCRATCHPAD)/6_final_FF.rpt

$(SCRATCHPAD)/6_final.sha: $(SCRATCHPAD)/6_eco.odb $(SCRATCHPAD_COMMON) flow/scratchpad/finish.tcl \
  flow/bank_pair/stream.py flow/scratchpad/stream.py $(BANK_PAIR)/6_final.gds FORCE
	$(inputs_hash)

$(SCRATCHPAD)/6_final.odb: $(SCRATCHPAD)/6_final.sha
	$(LAYOUT) -log $(SCRATCHPAD)/6_final.log flow/scratchpad/finish.tcl > /dev/null \
	  || (tail -20 $(SCRATCHPAD)/6_final.log; rm -f $@; exit 1)
	grep -E '^(stream|final):' $(SCRATCHPAD)/6_final.log

$(SCRATCHPAD)/6_final.def $(SCRATCHPAD)/6_final.v $(SCRATCHPAD)/6_final.gds $(SCRATCHPAD)/6_final.spef: \
  $(SCRATCHPAD)/6_final.odb

$(SCRATCHPAD)/6_final_%.rpt: $(SCRATCHPAD)/6_final.odb flow/scratchpad/final_timing.tcl \
  $(BANK_PAIR_VIEWS)/bank_pair_%.lib
	FINAL_CORNER=$* $(LAYOUT) -log $(SCRATCHPAD)/6_final_$*.log flow/scratchpad/final_timing.tcl > /dev/null \
	  || (tail -20 $(SCRATCHPAD)/6_final_$*.log; exit 1)
	grep -E '^final:' $(SCRATCHPAD)/6_final_$*.log

# HAND-OFF VIEWS
# Abstract and one Liberty view for each corner, each corner in a layout
# session of its own, as for the partition.
SCRATCHPAD_VIEWS := $(SCRATCHPAD)/views

.PHONY: scratchpad-views
scratchpad-views: $(SCRATCHPAD_VIEWS)/scratchpad.lef

$(SCRATCHPAD_VIEWS)/inputs.sha: $(SCRATCHPAD)/6_final.odb $(SCRATCHPAD_COMMON) flow/scratchpad/views.tcl \
  $(BANK_PAIR_VIEWS)/bank_pair_TT.lib $(BANK_PAIR_VIEWS)/bank_pair_FF.lib FORCE
	$(inputs_hash)

$(SCRATCHPAD_VIEWS)/scratchpad.lef: $(SCRATCHPAD_VIEWS)/inputs.sha
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner $(LAYOUT) -log $(SCRATCHPAD_VIEWS)/$$corner.log flow/scratchpad/views.tcl > /dev/null \
	    || (tail -20 $(SCRATCHPAD_VIEWS)/$$corner.log; exit 1) || exit 1; \
	  grep -E "^views:" $(SCRATCHPAD_VIEWS)/$$corner.log; \
	done
