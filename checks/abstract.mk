# ABSTRACT AGAINST LAYOUT
# The committed LEF of the outline against its final GDS and DEF, with the
# strap bands and tap centres taken from the integration notes, and its pin
# geometry against the outline's released pin table.
PYTHON_EXE ?= python3
ABSTRACT_OUT = $(OUTLINE_DIR)/checks/abstract
ABSTRACT_TIMEOUT = 900
ABSTRACT_PIN_TABLE = flow/pins/$(OUTLINE).txt

# The table is named through wildcard so that a missing table reaches the
# check, which fails on it with its own message rather than make's.
check-abstract: $(wildcard $(ABSTRACT_PIN_TABLE))
	@mkdir -p $(ABSTRACT_OUT)
	@timeout $(ABSTRACT_TIMEOUT) $(PYTHON_EXE) checks/abstract.py --outline $(OUTLINE) \
	    --lef $(VIEWS_COMMIT_DIR)/porrima.lef --gds $(OUTLINE_DIR)/final/porrima.gds --def $(OUTLINE_DIR)/final/porrima.def \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --notes doc/integration.rst --pin_table $(ABSTRACT_PIN_TABLE) --out $(ABSTRACT_OUT); \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL abstract: no verdict after $(ABSTRACT_TIMEOUT) s"; fi; \
	exit $$status

.PHONY: check-abstract
