# REVISION B
# The release 1.1 sources stay as they are. Revision B is the patch in eco/,
# applied to a copy of the RTL, bench, cases and model under the build, and
# made in the layout by a metal-only ECO on the release 1.1 final.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/revision_b.patch
ECO_SOURCES := $(RTL_FILES) $(RTL_INCLUDES) $(shell find tb tests/cases model -type f -not -name '*.pyc' | sort)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# PATCHED SOURCES
$(ECO_DIR)/source.sha256: FORCE
	$(call input_hash,$(ECO_PATCH) $(ECO_SOURCES),patch -p1)

$(ECO_SRC)/applied: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SRC)/applied

# PATCHED SYNTHESIS
# The target netlist of the ECO, against which the ECO'd final is proved.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call input_hash,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH) $(TOP) $(ECO_SYNTH_DIR) $(FLOW_SDC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-source eco-synth

# NETLIST EDIT
# The terms that revision B needs are looked up in the base netlist, then
# the spares are joined to them in a copy of the base final database.
ECO_WORK_DIR := $(ECO_DIR)/work
export ECO_WORK_DIR
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_WORK_DIR)/edit.sha256: $(FINAL_DIR)/porrima.def FORCE
	$(call input_hash,$(FINAL_DIR)/porrima.odb $(FINAL_DIR)/porrima.v $(FINAL_DIR)/porrima.def flow/eco_terms.py \
	    flow/eco_netlist.tcl flow/corners.tcl,$(PNR))

$(ECO_WORK_DIR)/edited.odb: $(ECO_WORK_DIR)/edit.sha256
	python3 flow/eco_terms.py --netlist $(FINAL_DIR)/porrima.v --liberty $(ECO_LIBERTY) --def $(FINAL_DIR)/porrima.def \
	    --out $(ECO_WORK_DIR)/terms.tcl | tee $(ECO_WORK_DIR)/terms.log
	$(PNR) -log $(ECO_WORK_DIR)/netlist.log flow/eco_netlist.tcl

$(ECO_WORK_DIR)/edited.def $(ECO_WORK_DIR)/changed_nets.txt $(ECO_WORK_DIR)/change_list.csv: $(ECO_WORK_DIR)/edited.odb ;

eco-edit: $(ECO_WORK_DIR)/edited.odb

.PHONY: eco-edit

# HAND-OFF VIEWS OF REVISION B
# The same views as the release's, from the ECO'd final, committed under
# views/revision_b. The release 1.1 views stay where its configurations
# compare them.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CHECKS_OUT := $(ECO_DIR)/checks
ECO_RELEASE_FILES := $(ECO_DIR)/final/porrima.gds $(ECO_VIEWS_DIR)/porrima.v $(ECO_VIEWS_DIR)/porrima_supplies.v \
	$(ECO_VIEWS_DIR)/porrima.spef
ECO_VIEW_ENV := FINAL_DIR=$(ECO_DIR)/final VIEWS_DIR=$(ECO_VIEWS_DIR)

$(ECO_VIEWS_DIR)/views.sha256: $(ECO_DIR)/final/porrima.def FORCE
	$(call input_hash,$(ECO_DIR)/final/porrima.odb $(ECO_DIR)/final/porrima.spef $(BACKEND_INPUTS) flow/views.tcl \
	    flow/common.tcl flow/scan_description.tcl,$(PNR) $(VIEW_CORNERS) $(VIEW_MODES))

$(ECO_VIEWS_DIR)/porrima.lef: $(ECO_VIEWS_DIR)/views.sha256
	for corner in $(VIEW_CORNERS); do \
	    $(ECO_VIEW_ENV) CORNER_ONLY=$$corner $(PNR) -log $(ECO_VIEWS_DIR)/views_$$corner.log flow/views.tcl \
	        || { rm -f $@; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    $(ECO_VIEW_ENV) CORNER_ONLY=slow VIEW_MODE=$$mode $(PNR) -log $(ECO_VIEWS_DIR)/views_$$mode.log flow/views.tcl \
	        || { rm -f $@; exit 1; }; \
	done
	$(ECO_VIEW_ENV) $(PNR) -log $(ECO_VIEWS_DIR)/scan_description.log flow/scan_description.tcl || { rm -f $@; exit 1; }

$(filter-out %.lef %/spare_map.csv,$(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS))) $(ECO_VIEWS_DIR)/porrima.v \
	$(ECO_VIEWS_DIR)/porrima_supplies.v $(ECO_VIEWS_DIR)/porrima.spef: $(ECO_VIEWS_DIR)/porrima.lef ;

$(ECO_VIEWS_DIR)/SHA256SUMS: $(ECO_RELEASE_FILES)
	{ echo "# sha256 bytes file"; \
	    for file in $(ECO_RELEASE_FILES); do \
	        echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $$(basename $$file)"; \
	    done; } > $@.tmp
	mv $@.tmp $@

eco-views: $(ECO_VIEWS_DIR)/porrima.lef $(ECO_VIEWS_DIR)/spare_map.csv $(ECO_VIEWS_DIR)/SHA256SUMS

eco-views-commit: eco-views
	mkdir -p views/revision_b
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/revision_b/

.PHONY: eco-views eco-views-commit
