# Sumo-Topaz build

.PHONY: all ci bench-signoff mutants coverage
all: place

include tools/flow.mk
include tools/sim.mk
include tools/gatesim.mk
include tools/views.mk

# Testbench runs through the sign-off command's function checks
bench-signoff:
	cd $(REPO) && signoff run signoff/sumo_topaz.toml --only lock,design,bench --out build/signoff/bench

# Mutants of the RTL against the testbench
mutants:
	cd $(REPO) && signoff run signoff/sumo_topaz.toml --only mutants -j 8 --out build/signoff/mutants

# Line and branch coverage of the RTL by the testbench
coverage:
	cd $(REPO) && signoff run signoff/sumo_topaz.toml --only coverage --out build/signoff/coverage

# Floorplan check on the final DEF and on copies with one fault each
.PHONY: check-scripts
check-scripts:
	cd $(REPO) && FINAL_DEF=$(FINAL_DEF) PYTHONDONTWRITEBYTECODE=1 python3 -m unittest tests.scripts.test_check_floorplan -v

# The chip from a clean checkout: the layout to the GDS with its clock and
# floorplan checks, the gate-level simulations, the floorplan check's fault
# tests, the hand-off views and the whole sign-off run
.PHONY: signoff
signoff: signoff-layout
	$(MAKE) --no-print-directory -f $(REPO)/Makefile gatesim check-scripts views
	cd $(REPO) && signoff run signoff/sumo_topaz.toml -j 2 --out build/signoff/sumo_topaz

# Everything that CI runs
ci: unit bench-signoff coverage mutants ci-flow
