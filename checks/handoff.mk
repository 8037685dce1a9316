# HAND-OFF TRIALS
# The views tried as a chip top uses them: the abstract against the layout,
# the timing abstracts against flat timing, and a trial top that places the
# block from its abstract, routes to every pin, lands the supply straps on
# the taps and is checked as one merged layout. Every check runs, and the
# target fails if any of them failed.
TRIAL_STEPS = trial-route trial-merge trial-connectivity trial-tm2-spacing trial-drc trial-picture

placement-trial:
	@failed=""; \
	for step in $(TRIAL_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL placement-trial ($(OUTLINE), $(TRIAL_ORIENT)):$$failed"; exit 1; fi; \
	echo "PASS placement-trial ($(OUTLINE), $(TRIAL_ORIENT)): $(words $(TRIAL_STEPS)) steps"

HANDOFF_CHECKS = check-abstract check-timing-abstract placement-trial

handoff-checks:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $@ ($(OUTLINE)):$$failed"; exit 1; fi; \
	echo "PASS $@ ($(OUTLINE)): $(words $(HANDOFF_CHECKS)) checks"

handoff-%:
	$(MAKE) --no-print-directory handoff-checks OUTLINE=$*

# The trial's route and merged layout, which the sign-off runs' planted
# faults read, are made ahead of them. The merge does not name the route as
# a prerequisite, so the two run one after the other.
trial-layout-%:
	$(MAKE) --no-print-directory trial-route OUTLINE=$*
	$(MAKE) --no-print-directory trial-merge OUTLINE=$*

.PHONY: placement-trial handoff-checks
