# REVISION B ROUTING AND FILL
# The netlist edit leaves the edited release 1.1 final in ECO_WORK_DIR. Only
# the changed nets are routed, on Metal2 to Metal4, and fill is drawn again
# around them. Each stage appends its wall time to walltimes.txt.
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL_DIR := $(ECO_DIR)/final
export ECO_WORK_DIR ECO_ROUTE_DIR ECO_FINAL_DIR

ECO_EDIT := $(ECO_WORK_DIR)/edited.odb $(ECO_WORK_DIR)/edited.def $(ECO_WORK_DIR)/changed_nets.txt
ECO_WALLTIMES := $(ECO_DIR)/walltimes.txt

# ROUTE
# A scratch session routes the changed nets with every other net held, the
# splice puts their wiring into the edited database, and the check fails
# if the routed DEF differs from the edited one anywhere else.
$(ECO_ROUTE_DIR)/route.sha256: $(ECO_EDIT) FORCE
	$(call input_hash,$(ECO_EDIT) flow/corners.tcl flow/eco_route.tcl flow/eco_splice.tcl flow/eco_compare.py \
	    $(ECO_HOOKS),$(PNR_ROUTE) $(PNR))

$(ECO_ROUTE_DIR)/routed.odb: $(ECO_ROUTE_DIR)/route.sha256
	@rm -f $@ $(ECO_ROUTE_DIR)/changed_wires.tcl
	@start=$$(date +%s); \
	$(PNR_ROUTE) -log $(ECO_ROUTE_DIR)/route.log flow/eco_route.tcl && \
	echo "eco_route $$(( $$(date +%s) - start )) s" >> $(ECO_WALLTIMES)
	@start=$$(date +%s); \
	$(PNR) -log $(ECO_ROUTE_DIR)/splice.log flow/eco_splice.tcl && \
	python3 flow/eco_compare.py route $(ECO_WORK_DIR)/edited.def $(ECO_ROUTE_DIR)/scratch.def \
	    $(ECO_ROUTE_DIR)/routed.def $(ECO_WORK_DIR)/changed_nets.txt || { rm -f $@; exit 1; }; \
	echo "eco_splice $$(( $$(date +%s) - start )) s" >> $(ECO_WALLTIMES)

$(ECO_ROUTE_DIR)/routed.def: $(ECO_ROUTE_DIR)/routed.odb ;

# FILL
# The rules are made again from the platform's, as for the base fill, and
# split by layer. The base route folder is only read.
$(ECO_ROUTE_DIR)/fill_rules/Metal1.json: $(PLATFORM_DIR)/fill.json flow/fill_rules.py flow/eco_fill_rules.py
	@mkdir -p $(@D)
	python3 flow/fill_rules.py $< $(ECO_ROUTE_DIR)/fill_rules.json
	python3 flow/eco_fill_rules.py $(ECO_ROUTE_DIR)/fill_rules.json $(@D)

$(ECO_ROUTE_DIR)/fill.sha256: $(ECO_ROUTE_DIR)/routed.odb $(ECO_ROUTE_DIR)/fill_rules/Metal1.json FORCE
	$(call input_hash,$(ECO_ROUTE_DIR)/routed.odb $(ECO_ROUTE_DIR)/fill_rules/*.json flow/corners.tcl flow/eco_fill.tcl,$(PNR))

$(ECO_ROUTE_DIR)/filled.odb: $(ECO_ROUTE_DIR)/fill.sha256
	@start=$$(date +%s); \
	$(PNR) -log $(ECO_ROUTE_DIR)/fill.log flow/eco_fill.tcl && \
	echo "eco_fill $$(( $$(date +%s) - start )) s" >> $(ECO_WALLTIMES)

# FINAL DATABASE
# The check fails if the final DEF differs from the routed one other than in
# the fill that the fill stage reports.
$(ECO_FINAL_DIR)/final.sha256: $(ECO_ROUTE_DIR)/filled.odb FORCE
	$(call input_hash,$(ECO_ROUTE_DIR)/filled.odb flow/corners.tcl flow/eco_final.tcl flow/eco_compare.py,$(PNR))

$(ECO_FINAL_DIR)/porrima.def: $(ECO_FINAL_DIR)/final.sha256
	@rm -f $@
	@start=$$(date +%s); \
	$(PNR) -log $(ECO_FINAL_DIR)/final.log flow/eco_final.tcl && \
	python3 flow/eco_compare.py fill $(ECO_ROUTE_DIR)/routed.def $@ $(ECO_ROUTE_DIR)/fill_report.txt \
	    || { rm -f $@; exit 1; }; \
	echo "eco_final $$(( $$(date +%s) - start )) s" >> $(ECO_WALLTIMES)

$(ECO_FINAL_DIR)/porrima.odb $(ECO_FINAL_DIR)/porrima.v: $(ECO_FINAL_DIR)/porrima.def ;

# GDS
$(ECO_FINAL_DIR)/gds.sha256: $(ECO_FINAL_DIR)/porrima.def FORCE
	$(call input_hash,$(ECO_FINAL_DIR)/porrima.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS),$(KLAYOUT))

$(ECO_FINAL_DIR)/porrima.gds: $(ECO_FINAL_DIR)/gds.sha256
	@start=$$(date +%s); \
	$(KLAYOUT) -rd def_file=$(ECO_FINAL_DIR)/porrima.def -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	    -rd out_file=$(ECO_FINAL_DIR)/porrima.tmp.gds -r flow/gds.py 2>&1 | tee $(ECO_FINAL_DIR)/gds.log && \
	mv $(ECO_FINAL_DIR)/porrima.tmp.gds $@ && \
	echo "eco_gds $$(( $$(date +%s) - start )) s" >> $(ECO_WALLTIMES)

eco-route: $(ECO_ROUTE_DIR)/routed.odb
eco-fill: $(ECO_ROUTE_DIR)/filled.odb
eco-final: $(ECO_FINAL_DIR)/porrima.def
eco-gds: $(ECO_FINAL_DIR)/porrima.gds

.PHONY: eco-route eco-fill eco-final eco-gds
