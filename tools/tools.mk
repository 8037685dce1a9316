# SYNTHESIS
# tools/synth.tcl TOP OUT_DIR SDC RTL_FILES...
SYNTH = gatesyn tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD's Tcl. The thread count is pinned for repeatable runs.
PNR = laypnr -threads 4 -no_splash -exit

# EQUIVALENCE
# tools/eqcheck.sh NETLIST STAGES OUT_DIR
EQUIV = sh tools/eqcheck.sh

# EARLY PARASITICS
# laypnr's extract_parasitics counts the metal fill and has no engine that
# leaves it out, so OpenROAD extracts the timing views' early side from the
# final DEF as sign-off does. OpenRCX runs on one thread whatever is set.
EXTRACT = openroad -threads 4 -no_splash -exit

# PICTURES
# laypnr draws no pictures, so the open OpenROAD reads the placed DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
# Highlights need the graphical session; the script ends it.
PICTURE_GUI = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -gui

# SIMULATION
SIMULATOR = poppy

TOOL_COMMANDS = gatesyn laypnr eqcheck poppy openroad signoff

tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
	@openroad -version

.PHONY: tools-check
