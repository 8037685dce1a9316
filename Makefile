SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := porrima
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equivalence

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(wildcard rtl/*.svh)
SDC_FILES := $(wildcard constraints/*.sdc)
# The layout is closed at the 135 MHz grade, and both grades are signed off
# on it.
FLOW_SDC := constraints/porrima_135_func.sdc
MODES := func shift mbist 135_func 135_shift 135_mbist

include tools/tools.mk
-include tools/checks_tools.mk checks/checks.mk
-include flow/backend.mk
-include flow/eco.mk
-include flow/eco_route.mk

export BUILD_DIR := $(LAYOUT_DIR)
export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export SDC := $(FLOW_SDC)

all: dplace

# CONTENT HASHES
# Each stage keeps the hash of its inputs and its command. The hash file is
# rewritten only when that content changes, so a stage runs again only then,
# whatever the dates of its inputs.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call input_hash,$(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) tools/synth.tcl design.json,$(SYNTH))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(TOP) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/$(TOP).v

# LAYOUT STAGES
# stage name, script, the stage before it
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(3) FORCE
	$$(call input_hash,$(3) flow/common.tcl flow/$(2).tcl $(SDC_FILES),$(PNR))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	$(PNR) -log $(LAYOUT_DIR)/$(1).log flow/$(2).tcl
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_DIR)/$(TOP).v))
$(eval $(call layout_stage,scan,scan_swap,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,pdn,$(LAYOUT_DIR)/scan.odb))
$(eval $(call layout_stage,place,place,$(LAYOUT_DIR)/pdn.odb))
$(eval $(call layout_stage,stitch,stitch,$(LAYOUT_DIR)/place.odb))
$(eval $(call layout_stage,dplace,dplace,$(LAYOUT_DIR)/stitch.odb))

floorplan: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place.odb
stitch: $(LAYOUT_DIR)/stitch.odb
dplace: $(LAYOUT_DIR)/dplace.odb

# PICTURE
doc/porrima_placed.png: $(LAYOUT_DIR)/dplace.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl

picture: doc/porrima_placed.png

# CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, on the placed design in every mode of both grades.
check-placed: $(LAYOUT_DIR)/dplace.odb
	for mode in $(MODES); do \
	    CHECK_MODE=$$mode $(PNR) -log $(LAYOUT_DIR)/check_placed_$$mode.log flow/check_placed.tcl || exit 1; \
	done

check-floorplan: $(LAYOUT_DIR)/dplace.odb
	$(PNR) -log $(LAYOUT_DIR)/check_floorplan.log flow/check_floorplan.tcl

congestion: $(LAYOUT_DIR)/dplace.odb
	$(PNR) -log $(LAYOUT_DIR)/congestion.log flow/congestion.tcl

# EQUIVALENCE
# The stitched and placed netlist against the RTL, with scan enable low.
equivalence: $(LAYOUT_DIR)/dplace.odb
	$(EQUIV) $(LAYOUT_DIR)/dplace.v $(SYNTH_DIR)/stages $(EQUIV_DIR)

# SIGN-OFF
# Both grades are judged on the one placed design.
early: $(LAYOUT_DIR)/dplace.odb
	signoff run -j 4 signoff/$(TOP).toml --early $(LAYOUT_DIR)/dplace.def --out $(BUILD)/signoff/early
	signoff run -j 4 signoff/$(TOP)_135.toml --early $(LAYOUT_DIR)/dplace.def --out $(BUILD)/signoff/early_135

# The RTL checks get their own folders, so that they never empty a whole
# run's. The 135 MHz grade runs the bench at its own period; coverage and
# mutants do not depend on the period.
signoff-bench:
	signoff run -j 4 signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rtl
	signoff run -j 4 signoff/$(TOP)_135.toml --only lock,design,bench --out $(BUILD)/signoff/rtl_135

# CI
ci-flow:
	$(MAKE) dplace
	$(MAKE) check-placed
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-scan-shift-placed
	$(MAKE) check-x-after-reset-rtl

test: signoff-bench ci-flow

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR)

.PHONY: all synth floorplan place stitch dplace picture check-placed check-floorplan congestion equivalence early \
	signoff-bench ci-flow test clean FORCE
