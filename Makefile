SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := porrima
BUILD := build
SYNTH_DIR := $(BUILD)/synth

# OUTLINES
# The released outline is built in build/ and closed at the 135 MHz grade,
# and both grades are signed off on it. Another outline (OUTLINE=compact)
# is built from the same synthesized netlist in a folder of its own, closed
# and signed off at 120 MHz. Its settings row is in flow/outlines.tcl. A
# trial may place it in another topology (OUTLINE_TOPOLOGY), in a folder of
# its own again.
OUTLINE ?= released
OUTLINE_TOPOLOGY ?=
export OUTLINE OUTLINE_TOPOLOGY
ifeq ($(OUTLINE),released)
OUTLINE_DIR := $(BUILD)
FLOW_SDC := constraints/porrima_135_func.sdc
MODES := func shift mbist 135_func 135_shift 135_mbist
SIGNOFF_CONFIGS := $(TOP) $(TOP)_135
VIEWS_COMMIT_DIR := views
else
OUTLINE_DIR := $(BUILD)/$(OUTLINE)$(if $(OUTLINE_TOPOLOGY),_$(OUTLINE_TOPOLOGY))
FLOW_SDC := constraints/porrima_func.sdc
MODES := func shift mbist
SIGNOFF_CONFIGS := $(TOP)_$(OUTLINE)
VIEWS_COMMIT_DIR := views/$(OUTLINE)
endif
LAYOUT_DIR := $(OUTLINE_DIR)/layout
EQUIV_DIR := $(OUTLINE_DIR)/equivalence
PICTURES := doc/$(subst $(BUILD),porrima,$(subst /,_,$(OUTLINE_DIR)))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(wildcard rtl/*.svh)
SDC_FILES := $(wildcard constraints/*.sdc)
# Synthesis is timed at the 135 MHz grade, for both outlines.
SYNTH_SDC := constraints/porrima_135_func.sdc

include tools/tools.mk
-include tools/checks_tools.mk checks/checks.mk checks/proofs.mk
-include checks/abstract.mk checks/trial.mk checks/trial_layout.mk checks/timing_abstract.mk checks/handoff.mk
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
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call input_hash,$(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) tools/synth.tcl design.json,$(SYNTH))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/$(TOP).v

# LAYOUT STAGES
# stage name, script, the stage before it
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(3) FORCE
	$$(call input_hash,$(3) flow/common.tcl flow/sides.tcl flow/outlines.tcl flow/$(2).tcl $(SDC_FILES),$(PNR) $(OUTLINE) $(OUTLINE_TOPOLOGY))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	$(PNR) -log $(LAYOUT_DIR)/$(1).log flow/$(2).tcl
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_DIR)/$(TOP).v $(wildcard flow/pins/$(OUTLINE).txt)))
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
$(PICTURES)_placed.png: $(LAYOUT_DIR)/dplace.odb flow/picture.tcl
	PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl

picture: $(PICTURES)_placed.png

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

# The placed design's congestion map, routed as the congestion target does
placed-congestion-picture: $(LAYOUT_DIR)/dplace.odb flow/routing_layers.tcl flow/congestion_picture.tcl
	CONGESTION_DEF=$(LAYOUT_DIR)/dplace.def PICTURE_FILE=$(PICTURES)_placed_congestion.png $(PICTURE) flow/congestion_picture.tcl

# EQUIVALENCE
# The stitched and placed netlist against the RTL, with scan enable low.
equivalence: $(LAYOUT_DIR)/dplace.odb
	$(EQUIV) $(LAYOUT_DIR)/dplace.v $(SYNTH_DIR)/stages $(EQUIV_DIR)

# SIGN-OFF
# Each configuration of the outline judges its placed design: both grades
# on the released outline.
early: $(LAYOUT_DIR)/dplace.odb
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run -j 4 signoff/$$config.toml --early $(LAYOUT_DIR)/dplace.def --out $(OUTLINE_DIR)/signoff/early_$$config || exit 1; \
	done

# The RTL checks get their own folders, so that they never empty a whole
# run's. The 135 MHz grade runs the bench at its own period; coverage and
# mutants do not depend on the period.
signoff-bench:
	signoff run -j 4 signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rtl
	signoff run -j 4 signoff/$(TOP)_135.toml --only lock,design,bench --out $(BUILD)/signoff/rtl_135
	signoff run -j 4 signoff/$(TOP)_compact.toml --only lock --out $(BUILD)/signoff/rtl_compact

# CI
# Each outline is placed and judged on its own. The RTL checks and the two
# outlines run side by side once synthesis is done, and each one's output
# is printed when it ends.
ci-flow:
	$(MAKE) dplace
	$(MAKE) check-placed
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-scan-shift-placed

ci-released:
	$(MAKE) ci-flow
	$(MAKE) check-x-after-reset-rtl
	$(MAKE) check-bist-status
	$(MAKE) proof-capture-gate

ci-compact:
	$(MAKE) ci-flow OUTLINE=compact

test: synth
	$(MAKE) -j3 --output-sync=target signoff-bench ci-released ci-compact

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR)

.PHONY: all synth floorplan place stitch dplace picture check-placed check-floorplan congestion placed-congestion-picture \
	equivalence early \
	signoff-bench ci-flow ci-released ci-compact test clean FORCE
