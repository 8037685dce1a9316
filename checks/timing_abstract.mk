# TIMING ABSTRACT AGAINST FLAT TIMING
# Cases are grade:corner, one layout session each for the flat and the
# abstract side, since a session with several corners mixes their latencies.
TIMING_ABSTRACT_OUT = $(OUTLINE_DIR)/checks/timing_abstract
ifeq ($(OUTLINE),released)
TIMING_ABSTRACT_CASES ?= func:slow func:fast 135_func:slow
TIMING_SIGNOFF_func ?= $(BUILD)/signoff/$(TOP)
TIMING_SIGNOFF_135_func ?= $(BUILD)/signoff/$(TOP)_135
else
TIMING_ABSTRACT_CASES ?= func:slow func:fast
TIMING_SIGNOFF_func ?= $(BUILD)/signoff/$(TOP)_$(OUTLINE)
TIMING_SIGNOFF_135_func ?=
endif
# The typical corner is not compared with its Liberty view. It is timed
# flat and at the trial top's block pins for the integration notes only.
TIMING_ARRIVAL_CASES ?= func:typ
TIMING_NOTES = doc/integration.rst
TIMING_ABSTRACT_LIMIT = 900

check-timing-abstract:
	@test -n "$(PNR)" || { echo "FAIL check-timing-abstract: no layout command (PNR) is set"; exit 1; }
	@rm -rf $(TIMING_ABSTRACT_OUT)
	@mkdir -p $(TIMING_ABSTRACT_OUT)
	@python3 checks/timing_abstract_top.py notes --notes $(TIMING_NOTES) --outline $(OUTLINE) \
	    --out $(TIMING_ABSTRACT_OUT)/notes.tsv > $(TIMING_ABSTRACT_OUT)/notes.log 2>&1 || \
	    { cat $(TIMING_ABSTRACT_OUT)/notes.log; echo "FAIL check-timing-abstract: the clock table of the integration notes cannot be read"; exit 1; }
	@for case in $(TIMING_ABSTRACT_CASES); do \
	    grade=$${case%:*}; corner=$${case#*:}; folder=$(TIMING_ABSTRACT_OUT)/$${grade}_$$corner; \
	    mkdir -p $$folder; start=$$(date +%s); \
	    TIMING_STEP=flat TIMING_OUT=$$folder CORNER_ONLY=$$corner SDC=constraints/porrima_$$grade.sdc \
	        TIMING_VIEW_SDC=$(VIEWS_COMMIT_DIR)/porrima_$$grade.sdc FINAL_DIR=$(OUTLINE_DIR)/final \
	        timeout $(TIMING_ABSTRACT_LIMIT) $(PNR) checks/timing_abstract.tcl > $$folder/flat.log 2>&1 || \
	        { grep -h '^FAIL' $$folder/flat.log; echo "FAIL check-timing-abstract: flat timing of $$case ended badly (log $$folder/flat.log)"; exit 1; }; \
	    python3 checks/timing_abstract_top.py top --liberty $(VIEWS_COMMIT_DIR)/porrima_$$corner.lib \
	        --sdc $(VIEWS_COMMIT_DIR)/porrima_$$grade.sdc \
	        --netlist $$folder/top.v --out_sdc $$folder/top_clocks.sdc > $$folder/top.log 2>&1 || \
	        { cat $$folder/top.log; echo "FAIL check-timing-abstract: no trial top for $$case"; exit 1; }; \
	    TIMING_STEP=pin TIMING_OUT=$$folder CORNER_ONLY=$$corner TIMING_LIBERTY=$(VIEWS_COMMIT_DIR)/porrima_$$corner.lib \
	        timeout $(TIMING_ABSTRACT_LIMIT) $(PNR) checks/timing_abstract.tcl > $$folder/pin.log 2>&1 || \
	        { grep -h '^FAIL' $$folder/pin.log; echo "FAIL check-timing-abstract: no clock arrival at the trial top's block pins for $$case (log $$folder/pin.log)"; exit 1; }; \
	    python3 checks/timing_abstract_top.py delays --sdc $(VIEWS_COMMIT_DIR)/porrima_$$grade.sdc \
	        --notes $(TIMING_NOTES) --outline $(OUTLINE) --corner $$corner --pins $$folder/pins.tsv \
	        --out_sdc $$folder/top.sdc >> $$folder/top.log 2>&1 || \
	        { cat $$folder/top.log; echo "FAIL check-timing-abstract: no trial top constraints for $$case"; exit 1; }; \
	    TIMING_STEP=abstract TIMING_OUT=$$folder CORNER_ONLY=$$corner TIMING_LIBERTY=$(VIEWS_COMMIT_DIR)/porrima_$$corner.lib \
	        timeout $(TIMING_ABSTRACT_LIMIT) $(PNR) checks/timing_abstract.tcl > $$folder/abstract.log 2>&1 || \
	        { grep -h '^FAIL' $$folder/abstract.log; echo "FAIL check-timing-abstract: abstract timing of $$case ended badly (log $$folder/abstract.log)"; exit 1; }; \
	    echo "$$case $$(( $$(date +%s) - start )) s" >> $(TIMING_ABSTRACT_OUT)/walltimes.txt; \
	done
	@for case in $(TIMING_ARRIVAL_CASES); do \
	    grade=$${case%:*}; corner=$${case#*:}; folder=$(TIMING_ABSTRACT_OUT)/$${grade}_$$corner; \
	    mkdir -p $$folder; start=$$(date +%s); \
	    TIMING_STEP=flat TIMING_ARRIVALS_ONLY=1 TIMING_OUT=$$folder CORNER_ONLY=$$corner SDC=constraints/porrima_$$grade.sdc \
	        TIMING_VIEW_SDC=$(VIEWS_COMMIT_DIR)/porrima_$$grade.sdc FINAL_DIR=$(OUTLINE_DIR)/final \
	        timeout $(TIMING_ABSTRACT_LIMIT) $(PNR) checks/timing_abstract.tcl > $$folder/flat.log 2>&1 || \
	        { grep -h '^FAIL' $$folder/flat.log; echo "FAIL check-timing-abstract: flat arrivals of $$case ended badly (log $$folder/flat.log)"; exit 1; }; \
	    python3 checks/timing_abstract_top.py top --liberty $(VIEWS_COMMIT_DIR)/porrima_$$corner.lib \
	        --sdc $(VIEWS_COMMIT_DIR)/porrima_$$grade.sdc \
	        --netlist $$folder/top.v --out_sdc $$folder/top_clocks.sdc > $$folder/top.log 2>&1 || \
	        { cat $$folder/top.log; echo "FAIL check-timing-abstract: no trial top for $$case"; exit 1; }; \
	    TIMING_STEP=pin TIMING_OUT=$$folder CORNER_ONLY=$$corner TIMING_LIBERTY=$(VIEWS_COMMIT_DIR)/porrima_$$corner.lib \
	        timeout $(TIMING_ABSTRACT_LIMIT) $(PNR) checks/timing_abstract.tcl > $$folder/pin.log 2>&1 || \
	        { grep -h '^FAIL' $$folder/pin.log; echo "FAIL check-timing-abstract: no clock arrival at the trial top's block pins for $$case (log $$folder/pin.log)"; exit 1; }; \
	    echo "$$case $$(( $$(date +%s) - start )) s" >> $(TIMING_ABSTRACT_OUT)/walltimes.txt; \
	done
	@TIMING_STEP=compare TIMING_OUT=$(TIMING_ABSTRACT_OUT) TIMING_CASES="$(TIMING_ABSTRACT_CASES)" \
	    TIMING_ARRIVAL_CASES="$(TIMING_ARRIVAL_CASES)" \
	    TIMING_SIGNOFF_func="$(TIMING_SIGNOFF_func)" TIMING_SIGNOFF_135_func="$(TIMING_SIGNOFF_135_func)" \
	    timeout $(TIMING_ABSTRACT_LIMIT) $(PNR) checks/timing_abstract.tcl > $(TIMING_ABSTRACT_OUT)/compare.log 2>&1; \
	    status=$$?; grep -v '^generated-by\|^\[INFO' $(TIMING_ABSTRACT_OUT)/compare.log; \
	    grep -q '^PASS timing_abstract' $(TIMING_ABSTRACT_OUT)/compare.log && [ $$status -eq 0 ] || \
	    { grep -q '^FAIL' $(TIMING_ABSTRACT_OUT)/compare.log || echo "FAIL check-timing-abstract: the comparison ended badly (log $(TIMING_ABSTRACT_OUT)/compare.log)"; exit 1; }

.PHONY: check-timing-abstract
