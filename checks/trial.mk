# PLACEMENT TRIAL
# A top with the block from its committed abstract and nothing else: the
# top's pins, its supply straps, its routes and its fill. The block is placed
# in R0 or MY (TRIAL_ORIENT), each in a folder of its own.
TRIAL_ORIENT ?= R0
ifeq ($(TRIAL_ORIENT),MY)
TRIAL_DIR := $(OUTLINE_DIR)/trial_my
else
TRIAL_DIR := $(OUTLINE_DIR)/trial
endif
TRIAL_LEF ?= $(VIEWS_COMMIT_DIR)/porrima.lef
TRIAL_FILL_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
TRIAL_ENV = TRIAL_DIR=$(TRIAL_DIR) TRIAL_ORIENT=$(TRIAL_ORIENT) TRIAL_LEF=$(TRIAL_LEF)

# stage name, layout command
define trial_stage
	@start=$$(date +%s); \
	TRIAL_STAGE=$(1) $(TRIAL_ENV) $(2) -log $(TRIAL_DIR)/$(1).log checks/placement_trial.tcl && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TRIAL_DIR)/walltimes.txt
endef

$(TRIAL_DIR)/inputs.sha256: FORCE
	$(call input_hash,$(TRIAL_LEF) $(TRIAL_FILL_RULES) checks/placement_trial.tcl checks/trial_netlist.py flow/fill_rules.py,$(PNR) $(PNR_ROUTE) $(TRIAL_ORIENT))

# trial.def is written even when a count is not zero, so that the layout
# can be looked at; only a clean run leaves trial.pass.
$(TRIAL_DIR)/trial.pass: $(TRIAL_DIR)/inputs.sha256
	rm -f $@ $(TRIAL_DIR)/*.summary $(TRIAL_DIR)/walltimes.txt $(TRIAL_DIR)/*_violations.rpt $(TRIAL_DIR)/*_congestion.rpt
	python3 checks/trial_netlist.py $(TRIAL_LEF) $(TRIAL_DIR)/porrima_trial.v
	python3 flow/fill_rules.py $(TRIAL_FILL_RULES) $(TRIAL_DIR)/fill_rules.json
	$(call trial_stage,floorplan,$(PNR))
	$(call trial_stage,groute,$(PNR))
	$(call trial_stage,droute,$(PNR_ROUTE))
	$(call trial_stage,fill,$(PNR))
	@cat $(TRIAL_DIR)/walltimes.txt
	touch $@

$(TRIAL_DIR)/trial.def $(TRIAL_DIR)/trial.odb: $(TRIAL_DIR)/trial.pass ;

trial-route: $(TRIAL_DIR)/trial.pass

.PHONY: trial-route
