include tools/checks_tools.mk

# INPUTS
# The outline's build folder, build/ for the released outline
OUTLINE ?= released
OUTLINE_DIR ?= build
FINAL_NETLIST ?= $(OUTLINE_DIR)/final/porrima.v
FINAL_DEF ?= $(OUTLINE_DIR)/final/porrima.def
FINAL_GDS ?= $(OUTLINE_DIR)/final/porrima.gds
FINAL_ODB ?= $(OUTLINE_DIR)/final/porrima.odb
PLACED_NETLIST ?= $(OUTLINE_DIR)/layout/dplace.v
SPARE_PREFIX ?= spare_
CHECKS_OUT ?= $(OUTLINE_DIR)/checks
RESET_DESIGN ?= design.json

# Rows of the spare cells and base pins that an ECO changed. Left empty,
# every spare cell must still be on its tie.
CHANGE_LIST ?=

# Parasitics of the final layout, with CORNER in place of the corner name.
# Left empty, the clock checks extract the routed layout themselves.
FINAL_SPEF ?=

CHECK_TOOLS = LAYOUT_SHELL="$(PNR)" SIM_RTL="$(CHECK_SIM_RTL)" SIM_NETLIST="$(CHECK_SIM_NETLIST)"

# SIMULATIONS
check-scan-shift:
	@$(CHECK_TOOLS) tclsh checks/scan_shift.tcl --netlist $(FINAL_NETLIST) --spare_prefix $(SPARE_PREFIX) --out $(CHECKS_OUT)/scan_shift

check-scan-shift-placed:
	@$(CHECK_TOOLS) tclsh checks/scan_shift.tcl --netlist $(PLACED_NETLIST) --spare_prefix $(SPARE_PREFIX) --out $(CHECKS_OUT)/scan_shift_placed

check-bist-netlist:
	@$(CHECK_TOOLS) tclsh checks/bist_netlist.tcl --netlist $(FINAL_NETLIST) --out $(CHECKS_OUT)/bist_netlist

check-x-after-reset:
	@$(CHECK_TOOLS) tclsh checks/x_after_reset.tcl --netlist $(FINAL_NETLIST) --design $(RESET_DESIGN) --out $(CHECKS_OUT)/x_after_reset

check-x-after-reset-rtl:
	@$(CHECK_TOOLS) tclsh checks/x_after_reset.tcl --designs rtl --out $(CHECKS_OUT)/x_after_reset_rtl

check-bist-status:
	@$(CHECK_TOOLS) tclsh checks/bist_status.tcl --out $(CHECKS_OUT)/bist_status

# LAYOUT
check-tiles:
	@$(CHECK_TOOLS) tclsh checks/tiles.tcl --def $(FINAL_DEF) --spare_prefix $(SPARE_PREFIX) --change_list "$(CHANGE_LIST)" \
	    --out $(CHECKS_OUT)/tiles

check-tm2-spacing:
	@python3 checks/tm2_spacing.py --gds $(FINAL_GDS) --out $(CHECKS_OUT)/tm2_spacing

check-utilization:
	@$(CHECK_TOOLS) tclsh checks/utilization.tcl --def $(FINAL_DEF) --outline $(OUTLINE) --out $(CHECKS_OUT)/utilization

# CLOCK TREE
check-clock-slew:
	@$(CHECK_TOOLS) tclsh checks/clock_slew.tcl --def $(FINAL_DEF) --spef "$(FINAL_SPEF)" --out $(CHECKS_OUT)/clock_slew

check-skew:
	@$(CHECK_TOOLS) tclsh checks/skew.tcl --def $(FINAL_DEF) --spef "$(FINAL_SPEF)" --out $(CHECKS_OUT)/skew

# FAULT EDITS
# The fault tests that change the layout edit the final database of a copy
# of the build and route the nets they touched again.
fault-edit-%:
	@test -n "$(PNR)" || { echo "fault-edit-$*: no layout command (PNR) is set"; exit 1; }
	@mkdir -p $(CHECKS_OUT)
	@FAULT_ODB=$(FINAL_ODB) FAULT_DEF=$(FINAL_DEF) $(PNR) -log $(CHECKS_OUT)/fault_$*.log tests/faults/$*.tcl

# ALL OWN CHECKS
# Every check runs, and the target fails if any of them failed.
OWN_CHECKS = check-scan-shift check-bist-netlist check-x-after-reset check-tiles check-tm2-spacing \
	check-utilization check-clock-slew check-skew

define own_checks
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $@:$$failed"; exit 1; fi; \
	echo "PASS $@: $(words $(OWN_CHECKS)) checks"
endef

signoff-own:
	$(call own_checks,)

# AN ECO
# The same checks on an ECO'd final, each as eco-check-NAME, with their
# outputs apart from the base final's. The reset check simulates the ECO's
# design file (ECO_DESIGN, with the patched RTL) as well.
ECO_DESIGN ?=
ECO_FINAL ?= build/eco/final
ECO_CHECKS_OUT ?= build/eco/checks
ECO_CHECK_FILES = FINAL_NETLIST=$(ECO_FINAL)/porrima.v FINAL_DEF=$(ECO_FINAL)/porrima.def FINAL_ODB=$(ECO_FINAL)/porrima.odb \
	FINAL_GDS=$(ECO_FINAL)/porrima.gds CHANGE_LIST=$(ECO_FINAL)/change_list.csv RESET_DESIGN=$(ECO_DESIGN) \
	CHECKS_OUT=$(ECO_CHECKS_OUT)

eco-check-x-after-reset: eco-source

eco-check-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$* $(ECO_CHECK_FILES)

eco-fault-edit-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fault-edit-$* $(ECO_CHECK_FILES)

signoff-own-eco:
	$(call own_checks,eco-)

.PHONY: signoff-own signoff-own-eco $(OWN_CHECKS) check-scan-shift-placed check-x-after-reset-rtl check-bist-status
