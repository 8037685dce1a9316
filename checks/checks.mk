include tools/checks_tools.mk

# INPUTS
FINAL_NETLIST ?= build/final/porrima.v
FINAL_DEF ?= build/final/porrima.def
FINAL_GDS ?= build/final/porrima.gds
PLACED_NETLIST ?= build/layout/dplace.v
SPARE_PREFIX ?= spare_
CHECKS_OUT ?= build/checks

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
	@$(CHECK_TOOLS) tclsh checks/x_after_reset.tcl --netlist $(FINAL_NETLIST) --out $(CHECKS_OUT)/x_after_reset

check-x-after-reset-rtl:
	@$(CHECK_TOOLS) tclsh checks/x_after_reset.tcl --designs rtl --out $(CHECKS_OUT)/x_after_reset_rtl

# LAYOUT
check-tiles:
	@$(CHECK_TOOLS) tclsh checks/tiles.tcl --def $(FINAL_DEF) --spare_prefix $(SPARE_PREFIX) --out $(CHECKS_OUT)/tiles

check-tm2-spacing:
	@python3 checks/tm2_spacing.py --gds $(FINAL_GDS) --out $(CHECKS_OUT)/tm2_spacing

check-utilization:
	@$(CHECK_TOOLS) tclsh checks/utilization.tcl --def $(FINAL_DEF) --out $(CHECKS_OUT)/utilization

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
	@$(PNR) -log $(CHECKS_OUT)/fault_$*.log tests/faults/$*.tcl

# ALL OWN CHECKS
# Every check runs, and the target fails if any of them failed.
OWN_CHECKS = check-scan-shift check-bist-netlist check-x-after-reset check-tiles check-tm2-spacing \
	check-utilization check-clock-slew check-skew

signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-own:$$failed"; exit 1; fi; \
	echo "PASS signoff-own: $(words $(OWN_CHECKS)) checks"

.PHONY: signoff-own $(OWN_CHECKS) check-scan-shift-placed check-x-after-reset-rtl
