# PLACEMENT TRIAL, MERGED LAYOUT
# The trial top's DEF is streamed with the committed abstract, and the block
# cell is replaced by the block's final GDS as built. The DEF comes from the
# trial route (checks/trial.mk), whose folder names win over these.
TRIAL_ORIENT ?= R0
TRIAL_DIR ?= $(OUTLINE_DIR)/$(if $(filter MY,$(TRIAL_ORIENT)),trial_my,trial)
TRIAL_DEF ?= $(TRIAL_DIR)/trial.def
TRIAL_GDS ?= $(TRIAL_DIR)/trial.gds
TRIAL_TOP ?= porrima_trial
TRIAL_LEF ?= $(VIEWS_COMMIT_DIR)/porrima.lef
TRIAL_BLOCK_GDS ?= $(OUTLINE_DIR)/final/porrima.gds
PYTHON_EXE ?= python3

# Parts of the kit's DRC deck that run side by side, and threads of its
# density run. Together they stay within four threads.
TRIAL_DRC_PARTS ?= 4
TRIAL_DRC_DENSITY_THREADS ?= 1
TRIAL_EXTRA_RULES ?=
# Some tables alone (for example metaln), for a quick look only
TRIAL_DRC_TABLES ?=
TRIAL_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# MERGE
# The merge runs again when the content of the DEF, the abstract, the
# block's GDS or the stream script changes. The DEF is not a make
# prerequisite, so that no check starts the trial route again. The abstract
# goes to the stream by its full path, because a relative LEF path is looked
# for beside the DEF, and a macro not found there becomes an empty one with
# a warning only.
TRIAL_MERGE_INPUTS = $(TRIAL_DEF) $(TRIAL_LEF) $(TRIAL_BLOCK_GDS) flow/gds.py

$(TRIAL_DIR)/merge.sha256: FORCE
	@for file in $(TRIAL_MERGE_INPUTS); do \
	    test -s $$file || { echo "FAIL trial-merge: $$file is missing"; exit 1; }; \
	done
	$(call input_hash,$(TRIAL_MERGE_INPUTS),$(KLAYOUT))

$(TRIAL_GDS): $(TRIAL_DIR)/merge.sha256
	@echo "trial-merge: streaming $(TRIAL_DEF), log in $(TRIAL_DIR)/merge.log"
	@$(KLAYOUT) -rd def_file=$(TRIAL_DEF) -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS) $(abspath $(TRIAL_LEF))" \
	    -rd gds_files="$(TRIAL_BLOCK_GDS)" -rd out_file=$(TRIAL_DIR)/trial.tmp.gds -r flow/gds.py \
	    > $(TRIAL_DIR)/merge.log 2>&1 || { tail -5 $(TRIAL_DIR)/merge.log; echo "FAIL trial-merge: stream failed"; exit 1; }
	@mv $(TRIAL_DIR)/trial.tmp.gds $@

trial-merge: $(TRIAL_GDS)
	@$(PYTHON_EXE) checks/trial_merge.py --gds $(TRIAL_GDS) --top $(TRIAL_TOP) --block_gds $(TRIAL_BLOCK_GDS) \
	    --lef $(TRIAL_LEF) --log $(TRIAL_DIR)/merge.log

# THE KIT'S MACROS ALONE
# The same deck on each kit SRAM layout by itself, whose markers are the
# only ones that trial-drc leaves to the kit.
KIT_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_DRC_DIR = $(OUTLINE_DIR)/kit_drc

$(KIT_DRC_DIR)/%/inputs.sha256: FORCE
	$(call input_hash,$(KIT_CELLS)/sg13g2_sram/gds/$*.gds $(TRIAL_DRC_DECK),--disable_extra_rules)

$(KIT_DRC_DIR)/%/done: $(KIT_DRC_DIR)/%/inputs.sha256
	@rm -f $@ $(@D)/*.lyrdb $(@D)/*.log
	@echo "trial-drc: the kit's deck on the kit's $* alone, log in $(@D)/run.log"
	@$(PYTHON_EXE) $(TRIAL_DRC_DECK) --path=$(KIT_CELLS)/sg13g2_sram/gds/$*.gds --topcell=$* --run_dir=$(@D) \
	    --mp=2 --density_thr=1 --disable_extra_rules > $(@D)/run.log 2>&1; \
	status=$$?; [ $$status -le 1 ] || { tail -5 $(@D)/run.log; echo "FAIL trial-drc: the deck on $* ended with status $$status"; exit 1; }
	@touch $@

.PRECIOUS: $(KIT_DRC_DIR)/%/inputs.sha256 $(KIT_DRC_DIR)/%/done

# DRC
# The main rule set with density, with no waiver. TRIAL_EXTRA_RULES=1 adds
# the kit's extra rules, which run on one core for far longer.
trial-drc: trial-merge $(foreach macro,$(KIT_MACROS),$(KIT_DRC_DIR)/$(macro)/done)
	@rm -rf $(TRIAL_DIR)/drc && mkdir -p $(TRIAL_DIR)/drc
	@echo "trial-drc: the kit's deck on $(TRIAL_GDS), log in $(TRIAL_DIR)/drc/run.log"
	@status=0; /usr/bin/time -v -o $(TRIAL_DIR)/drc/time.txt \
	    $(PYTHON_EXE) $(TRIAL_DRC_DECK) --path=$(TRIAL_GDS) --topcell=$(TRIAL_TOP) \
	    --run_dir=$(TRIAL_DIR)/drc --mp=$(TRIAL_DRC_PARTS) --density_thr=$(TRIAL_DRC_DENSITY_THREADS) \
	    $(if $(TRIAL_EXTRA_RULES),,--disable_extra_rules) $(foreach table,$(TRIAL_DRC_TABLES),--table=$(table)) \
	    > $(TRIAL_DIR)/drc/run.log 2>&1 || status=$$?; \
	$(PYTHON_EXE) checks/trial_drc.py --run_dir $(TRIAL_DIR)/drc --deck $(TRIAL_DRC_DECK) --parts $(TRIAL_DRC_PARTS) --status $$status \
	    --tables "$(TRIAL_DRC_TABLES)" $(if $(TRIAL_EXTRA_RULES),--extra_rules) --gds $(TRIAL_GDS) --top $(TRIAL_TOP) \
	    --kit_reports "$(foreach macro,$(KIT_MACROS),$(macro)=$(KIT_DRC_DIR)/$(macro))"

# TM2.bR
trial-tm2-spacing: trial-merge
	@$(PYTHON_EXE) checks/tm2_spacing.py --gds $(TRIAL_GDS) --top $(TRIAL_TOP) --out $(TRIAL_DIR)/tm2_spacing

# CONNECTIVITY
trial-connectivity: trial-merge
	@$(PYTHON_EXE) checks/trial_connectivity.py --gds $(TRIAL_GDS) --top $(TRIAL_TOP) --lef $(TRIAL_LEF) \
	    --out $(TRIAL_DIR)/connectivity

# PICTURE
# The west end of the trial top, to go into the documents by hand
trial-picture: trial-merge
	@$(KLAYOUT) -rd gds_file=$(TRIAL_GDS) -rd top=$(TRIAL_TOP) -rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd out_file=$(TRIAL_DIR)/trial_west.png -r checks/trial_picture.py

.PHONY: trial-merge trial-drc trial-tm2-spacing trial-connectivity trial-picture
