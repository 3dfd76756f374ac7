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
