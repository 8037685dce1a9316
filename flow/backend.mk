-include tools/backend_tools.mk

ROUTE_DIR := $(OUTLINE_DIR)/route
FINAL_DIR := $(OUTLINE_DIR)/final
VIEWS_DIR := $(OUTLINE_DIR)/views
export ROUTE_DIR FINAL_DIR VIEWS_DIR

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BACKEND_INPUTS := flow/corners.tcl flow/sides.tcl flow/outlines.tcl flow/routing_layers.tcl $(SDC_FILES)
VIEW_CORNERS := slow typ fast

# GDS MERGE
KLAYOUT = klayout -zz
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(KIT_CELLS)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS := $(KIT_CELLS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(KIT_CELLS)/sg13g2_sram/gds/$(master).gds)

# BACK-END STAGES
# stage, the checkpoint before it, layout command, other inputs. Each stage
# appends its wall time to walltimes.txt.
define backend_stage
$(ROUTE_DIR)/$(1).sha256: $(2) $(4) FORCE
	$$(call input_hash,$(2) $(4) $(BACKEND_INPUTS) flow/$(1).tcl,$(3) $(OUTLINE))

$(ROUTE_DIR)/$(1).odb: $(ROUTE_DIR)/$(1).sha256
	@start=$$$$(date +%s); \
	$(3) -log $(ROUTE_DIR)/$(1).log flow/$(1).tcl && \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ROUTE_DIR)/walltimes.txt
endef

$(eval $(call backend_stage,spares,$(LAYOUT_DIR)/dplace.odb,$(PNR)))
$(eval $(call backend_stage,cts,$(ROUTE_DIR)/spares.odb,$(PNR)))
$(eval $(call backend_stage,groute,$(ROUTE_DIR)/cts.odb,$(PNR)))
$(eval $(call backend_stage,decap,$(ROUTE_DIR)/groute.odb,$(PNR)))
$(eval $(call backend_stage,droute,$(ROUTE_DIR)/decap.odb,$(PNR_ROUTE)))
$(eval $(call backend_stage,fill,$(ROUTE_DIR)/droute.odb,$(PNR),$(ROUTE_DIR)/fill_rules.json))
$(eval $(call backend_stage,eco,$(ROUTE_DIR)/fill.odb,$(PNR_ROUTE),$(ROUTE_DIR)/fill_rules.json))

$(ROUTE_DIR)/fill_rules.json: $(PLATFORM_DIR)/fill.json flow/fill_rules.py
	@mkdir -p $(@D)
	python3 flow/fill_rules.py $< $@

spares: $(ROUTE_DIR)/spares.odb
cts: $(ROUTE_DIR)/cts.odb
groute: $(ROUTE_DIR)/groute.odb
decap: $(ROUTE_DIR)/decap.odb
droute: $(ROUTE_DIR)/droute.odb
eco: $(ROUTE_DIR)/eco.odb
fill: $(ROUTE_DIR)/fill.odb

# FINAL DATABASE
$(FINAL_DIR)/final.sha256: $(ROUTE_DIR)/eco.odb FORCE
	$(call input_hash,$(ROUTE_DIR)/eco.odb $(BACKEND_INPUTS) flow/final.tcl,$(PNR) $(OUTLINE))

$(FINAL_DIR)/porrima.def: $(FINAL_DIR)/final.sha256
	$(PNR) -log $(FINAL_DIR)/final.log flow/final.tcl

$(FINAL_DIR)/porrima.odb $(FINAL_DIR)/porrima.v $(FINAL_DIR)/porrima.spef: $(FINAL_DIR)/porrima.def ;

final: $(FINAL_DIR)/porrima.def

# GDS
# The DEF is streamed with the kit's cell and macro layouts, and active fill
# is added in the top cell.
$(FINAL_DIR)/gds.sha256: $(FINAL_DIR)/porrima.def FORCE
	$(call input_hash,$(FINAL_DIR)/porrima.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS),$(KLAYOUT))

$(FINAL_DIR)/porrima.gds: $(FINAL_DIR)/gds.sha256
	$(KLAYOUT) -rd def_file=$(FINAL_DIR)/porrima.def -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	    -rd out_file=$(FINAL_DIR)/porrima.tmp.gds -r flow/gds.py 2>&1 | tee $(FINAL_DIR)/gds.log
	mv $(FINAL_DIR)/porrima.tmp.gds $@

gds: $(FINAL_DIR)/porrima.gds

# HAND-OFF VIEWS
# Timing views one corner a session, constraints one mode a session, and the
# scan chains traced on the final database. A failed session removes the
# LEF, so that the next run starts them all again.
VIEW_MODES := $(MODES)
COMMITTED_VIEWS := porrima.lef $(foreach corner,$(VIEW_CORNERS),porrima_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),porrima_$(mode).sdc) spare_map.csv porrima_scan.txt
RELEASE_FILES := $(FINAL_DIR)/porrima.gds $(VIEWS_DIR)/porrima.v $(VIEWS_DIR)/porrima_supplies.v $(VIEWS_DIR)/porrima.spef

# The early side of the timing views is extracted as sign-off extracts the
# final, from its DEF (see tools/README.rst for the extractor).
EARLY_SPEF := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/porrima_early_$(corner).spef)

$(FINAL_DIR)/early.sha256: $(FINAL_DIR)/porrima.def FORCE
	$(call input_hash,$(FINAL_DIR)/porrima.def $(BACKEND_INPUTS) flow/extract_early.tcl,$(EXTRACT) $(OUTLINE))

$(FINAL_DIR)/porrima_early.spef: $(FINAL_DIR)/early.sha256
	@start=$$(date +%s); \
	$(EXTRACT) flow/extract_early.tcl > $(FINAL_DIR)/early.log 2>&1 || \
	    { tail -20 $(FINAL_DIR)/early.log; rm -f $@; echo "FAIL early-parasitics: extraction ended badly (log $(FINAL_DIR)/early.log)"; exit 1; }; \
	echo "early-parasitics $$(( $$(date +%s) - start )) s" | tee -a $(FINAL_DIR)/early.log

$(EARLY_SPEF): $(FINAL_DIR)/porrima_early.spef ;

early-parasitics: $(FINAL_DIR)/porrima_early.spef

$(VIEWS_DIR)/views.sha256: $(FINAL_DIR)/porrima.def $(FINAL_DIR)/porrima_early.spef FORCE
	$(call input_hash,$(FINAL_DIR)/porrima.odb $(FINAL_DIR)/porrima.spef $(EARLY_SPEF) $(BACKEND_INPUTS) flow/views.tcl \
	    flow/common.tcl flow/scan_description.tcl,$(PNR) $(OUTLINE) $(VIEW_CORNERS) $(VIEW_MODES))

$(VIEWS_DIR)/porrima.lef: $(VIEWS_DIR)/views.sha256
	for corner in $(VIEW_CORNERS); do \
	    CORNER_ONLY=$$corner $(PNR) -log $(VIEWS_DIR)/views_$$corner.log flow/views.tcl || { rm -f $@; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    CORNER_ONLY=slow VIEW_MODE=$$mode $(PNR) -log $(VIEWS_DIR)/views_$$mode.log flow/views.tcl || { rm -f $@; exit 1; }; \
	done
	$(PNR) -log $(VIEWS_DIR)/scan_description.log flow/scan_description.tcl || { rm -f $@; exit 1; }

$(filter-out %.lef %/spare_map.csv,$(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))) $(VIEWS_DIR)/porrima.v \
	$(VIEWS_DIR)/porrima_supplies.v $(VIEWS_DIR)/porrima.spef: $(VIEWS_DIR)/porrima.lef ;

$(VIEWS_DIR)/spare_map.csv: $(FINAL_DIR)/porrima.def
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-tiles
	{ echo "# Generated by make views from the final database; do not edit"; \
	    cat $(CHECKS_OUT)/tiles/spare_map.csv; } > $@

# Release record of the products that stay in the build
$(VIEWS_DIR)/SHA256SUMS: $(RELEASE_FILES)
	{ echo "# sha256 bytes file"; \
	    for file in $(RELEASE_FILES); do \
	        echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $$(basename $$file)"; \
	    done; } > $@.tmp
	mv $@.tmp $@

tiles: check-tiles

views: $(VIEWS_DIR)/porrima.lef $(VIEWS_DIR)/spare_map.csv $(VIEWS_DIR)/SHA256SUMS

views-commit: views
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMIT_DIR)/

# ENDPOINT SLACK
# Slow corner endpoint slack of the final in bins of 0.1 ns, under the
# constraints in SDC and the parasitics in HISTOGRAM_SPEF (the flow's own by
# default), for the runs records.
HISTOGRAM_SPEF ?= $(FINAL_DIR)/porrima_slow.spef

slack-histogram: $(FINAL_DIR)/porrima.def
	HISTOGRAM_ODB=$(FINAL_DIR)/porrima.odb HISTOGRAM_SPEF=$(HISTOGRAM_SPEF) HISTOGRAM_OUT=$(FINAL_DIR)/endpoint_slack.txt \
	    CORNER_ONLY=slow $(PNR) -log $(FINAL_DIR)/slack_histogram.log flow/slack_histogram.tcl

# Current into each supply tap, from a sign-off run's drop analysis
# (IR_FOLDER, the ir folder of that run)
IR_FOLDER ?= $(BUILD)/signoff/$(TOP)_135/ir

tap-currents:
	python3 flow/tap_currents.py views/porrima.lef $(IR_FOLDER)

# PICTURES
$(ROUTE_DIR)/eco.def: $(ROUTE_DIR)/eco.odb ;

$(PICTURES)_routed.png: $(ROUTE_DIR)/eco.def flow/route_picture.tcl
	PICTURE_FILE=$@ $(PICTURE) flow/route_picture.tcl

$(ROUTE_DIR)/groute.def: $(ROUTE_DIR)/groute.odb ;

$(PICTURES)_congestion.png: $(ROUTE_DIR)/groute.def flow/routing_layers.tcl flow/congestion_picture.tcl
	PICTURE_FILE=$@ $(PICTURE) flow/congestion_picture.tcl

route-picture: $(PICTURES)_routed.png $(PICTURES)_congestion.png

# The slit between the table rows at the west edge of the middle macros,
# from the final GDS
$(PICTURES)_table_slit.png: $(FINAL_DIR)/porrima.gds flow/slit_picture.py
	$(KLAYOUT) -rd gds_file=$(FINAL_DIR)/porrima.gds -rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp -rd out_file=$@ \
	    -r flow/slit_picture.py

slit-picture: $(PICTURES)_table_slit.png

# Both outlines' routed finals at one scale, the released one above
doc/porrima_outlines.png: flow/outline_picture.py
	$(MAKE) doc/porrima_routed.png OUTLINE=released
	$(MAKE) doc/porrima_compact_routed.png OUTLINE=compact
	$(KLAYOUT) -rd first=doc/porrima_routed.png -rd second=doc/porrima_compact_routed.png -rd out=$@ \
	    -r flow/outline_picture.py

outline-picture: doc/porrima_outlines.png

# The core clock tree with its gates marked, on the final
$(PICTURES)_clock_tree.png: $(FINAL_DIR)/porrima.def flow/clock_tree_picture.tcl
	FINAL_DIR=$(FINAL_DIR) PICTURE_FILE=$@ $(PICTURE_GUI) flow/clock_tree_picture.tcl

clock-picture: $(PICTURES)_clock_tree.png

# SIGN-OFF
# Both outlines are rebuilt to the GDS and the views, side by side, then
# every configuration judges its outline's final, each into its own folder,
# and the own checks follow on each final. The sign-off runs go one after
# the other: two side by side held about 35 GB of the machine's 47, and in
# the release 2.4 run, with other runs beside them, the kernel killed both
# for memory. The hand-off trials of both outlines come last, side by side.
# All of them always run, and the target fails if any failed. A release is
# made with SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
OUTLINES := released compact

finals: $(addprefix final-,$(OUTLINES))

final-%:
	$(MAKE) gds views OUTLINE=$*

signoff:
	$(MAKE) synth
	$(MAKE) -j2 --output-sync=target finals
	status=0; \
	$(MAKE) -j2 --output-sync=target $(addprefix trial-layout-,$(OUTLINES)) || status=1; \
	for outline in $(OUTLINES); do \
	    $(MAKE) signoff-outline OUTLINE=$$outline || status=1; \
	done; \
	$(MAKE) -j2 --output-sync=target $(addprefix handoff-,$(OUTLINES)) || status=1; \
	exit $$status

signoff-outline:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

clean-backend:
	rm -rf $(ROUTE_DIR) $(FINAL_DIR) $(VIEWS_DIR)

.PHONY: spares cts groute decap droute eco fill final gds early-parasitics views views-commit tiles route-picture clock-picture slit-picture signoff \
	finals signoff-outline outline-picture \
	slack-histogram \
	tap-currents clean-backend

# POWER BREAKDOWN
# Sign-off's per-instance power of the final, by unit and by group, for
# each grade from its own whole run.
power-breakdown:
	python3 flow/power_breakdown.py --instances $(BUILD)/signoff/$(TOP)/power/instances.tsv \
	    --report $(BUILD)/signoff/$(TOP)/report.json --netlist $(FINAL_DIR)/porrima.v --clock_mhz 120 \
	    --label "sign-off's per-instance power of the final, $(TOP) at 120 MHz" --out $(BUILD)/power_120.txt
	python3 flow/power_breakdown.py --instances $(BUILD)/signoff/$(TOP)_135/power/instances.tsv \
	    --report $(BUILD)/signoff/$(TOP)_135/report.json --netlist $(FINAL_DIR)/porrima.v --clock_mhz 135 \
	    --label "sign-off's per-instance power of the final, $(TOP)_135 at 135 MHz" --out $(BUILD)/power_135.txt

.PHONY: power-breakdown
