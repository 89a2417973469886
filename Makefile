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

# Floorplan and pinout checks on the final DEF and on copies with one fault
# each, and the antenna check on small layouts with and without a diode
.PHONY: check-scripts
check-scripts:
	cd $(REPO) && FINAL_DEF=$(FINAL_DEF) PYTHONDONTWRITEBYTECODE=1 python3 -m unittest \
		tests.scripts.test_check_floorplan tests.scripts.test_pinout tests.scripts.test_check_antenna -v

# Stricter antenna deck on the final GDS, which also judges the pad nets
.PHONY: check-antenna
check-antenna: $(FINAL_GDS)
	cd $(REPO) && python3 scripts/check_antenna.py $(FINAL_GDS) sumo_topaz $(FLOW_BUILD)/antenna 8

# The chip from a clean checkout: the layout to the GDS with its clock and
# floorplan checks, then the antenna check of the GDS beside the gate-level
# simulations, the own scripts' fault tests and the hand-off views, and last
# the whole sign-off run alone. Each step's wall time and peak memory go to
# build/signoff_steps.log.
# At -j 6 the sign-off process (26.5 GB), its main deck's two parts (8.3
# and 5.8 GB), an IR session (3.9 GB) and the density deck (1.4 GB) ran
# together, about 46 GB of the machine's 47 (runs/signoff_closure.rst). The run
# therefore has the machine to itself, with 4 cores, so that fewer of its
# sessions run beside the decks.
SIGNOFF_JOBS := 4
SIGNOFF_STEPS := $(REPO)/build/signoff_steps.log
SIGNOFF_MEASURE := python3 $(REPO)/scripts/measure_step.py $(SIGNOFF_STEPS)
SIGNOFF_MAKE = $(SIGNOFF_MEASURE) $(1) $(MAKE) --no-print-directory -f $(REPO)/Makefile STEP_LOG=$(SIGNOFF_STEPS) $(1)
.PHONY: signoff signoff-run signoff-checks signoff-antenna
signoff:
	@mkdir -p $(REPO)/build && echo "make signoff at $$(git -C $(REPO) rev-parse HEAD) on $$(date)" >> $(SIGNOFF_STEPS)
	$(call SIGNOFF_MAKE,signoff-layout)
	@# Run the sign-off run even when a check before it fails, and fail at the end
	status=0; \
	$(MAKE) --no-print-directory -f $(REPO)/Makefile -k -j 2 signoff-antenna signoff-checks || status=1; \
	$(MAKE) --no-print-directory -f $(REPO)/Makefile signoff-run || status=1; \
	exit $$status

signoff-run:
	cd $(REPO) && $(SIGNOFF_MEASURE) signoff-run signoff run signoff/sumo_topaz.toml -j $(SIGNOFF_JOBS) --out build/signoff/sumo_topaz

# The release bars on the same layout: nothing may be open. Run after
# make signoff, alone, into a folder of its own.
.PHONY: signoff-release
signoff-release: signoff-layout
	cd $(REPO) && $(SIGNOFF_MEASURE) signoff-release signoff run signoff/sumo_topaz.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release

signoff-antenna:
	$(call SIGNOFF_MAKE,check-antenna)

signoff-checks:
	$(call SIGNOFF_MAKE,gatesim)
	$(call SIGNOFF_MAKE,check-scripts)
	$(call SIGNOFF_MAKE,views)

# Everything that CI runs
ci: unit bench-signoff coverage mutants ci-flow
