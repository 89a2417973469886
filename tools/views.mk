# Hand-off views

# The views of each layout build go to a folder of their own under
# build/views, so that a layout build folder is only ever read here.
VIEWS_DIR := $(REPO)/build/views/$(notdir $(abspath $(FLOW_BUILD)))
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS := 4
VIEWS_RUN := /usr/bin/time -f "Session wall %e s, peak memory %M KB" \
	env NUM_CORES=$(VIEWS_THREADS) $(PNR) -exit -no_init -threads $(VIEWS_THREADS)

VIEW_CORNERS := slow typ fast
VIEW_RC := max nom min
VIEW_MODES := func shift mbist
VIEW_NETLIST := $(VIEWS_DIR)/sumo_topaz.v
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sumo_topaz_$(corner).lib)
VIEW_SPEF := $(foreach rc,$(VIEW_RC),$(VIEWS_DIR)/sumo_topaz_rc$(rc).spef)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sumo_topaz_$(mode).sdc)
VIEW_PINOUT := $(VIEWS_DIR)/sumo_topaz_pinout.csv
VIEW_FILES := $(addprefix $(VIEWS_DIR)/sumo_topaz.,gds v lef) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_PINOUT)
VIEWS_MANIFEST := $(VIEWS_DIR)/manifest.csv

# Extraction corner of each timing corner
EXTRACTION_slow := max
EXTRACTION_typ := nom
EXTRACTION_fast := min

# Nominal voltage and temperature of each corner's cell library
NOMINAL_slow := 1.08 125
NOMINAL_typ := 1.2 25
NOMINAL_fast := 1.32 -40

# Session messages of a constraint or a parasitic that matches nothing
VIEWS_UNMATCHED := not found|matches nothing|does nothing|has no (pin|node)|\[WARNING STA-

# Copy the netlist
$(VIEW_NETLIST): $(RESULTS)/6_final.v
	@test -s $< || { echo "$< is missing or empty"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.new
	@grep -q "^module sumo_topaz " $@.new || { echo "$< holds no module sumo_topaz"; exit 1; }
	@mv $@.new $@

# Copy the GDS
# The GDS follows the routed database and is not a prerequisite, because its
# own rule would run the layout again. A GDS older than the database is
# refused, since it was merged from an earlier layout.
$(VIEWS_DIR)/sumo_topaz.gds: $(FINAL_ODB_FLOW)
	@test -s $(FINAL_GDS) || { echo "$(FINAL_GDS) is missing or empty"; exit 1; }
	@test ! $(FINAL_GDS) -ot $< || { echo "$(FINAL_GDS) is older than $<"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $@.new
	@mv $@.new $@

# Write the abstract
$(VIEWS_DIR)/sumo_topaz.lef: $(FINAL_ODB_FLOW) $(REPO)/flow/write_handoff.tcl
	@test -s $< || { echo "$< is missing or empty"; exit 1; }
	@echo "Writing the abstract of sumo_topaz"
	@mkdir -p $(VIEWS_WORK)
	cd $(REPO) && env DATABASE=$< LEF=$@.new \
		$(VIEWS_RUN) flow/write_handoff.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep "^Session wall" $(VIEWS_WORK)/abstract.log
	@grep -q "^MACRO sumo_topaz" $@.new || { echo "The abstract holds no macro sumo_topaz"; exit 1; }
	@echo "Abstract pins: $$(grep -c '^ *PIN ' $@.new)"
	@mv $@.new $@

# Extract each RC corner in a session of its own
$(VIEW_SPEF): $(VIEWS_DIR)/sumo_topaz_rc%.spef: $(FINAL_ODB_FLOW) $(REPO)/flow/write_handoff.tcl
	@test -s $< || { echo "$< is missing or empty"; exit 1; }
	@echo "Extracting the $* RC corner"
	@mkdir -p $(VIEWS_WORK)
	cd $(REPO) && env DATABASE=$< RC=$* RULES=$(VIEWS_WORK)/rc$*.rules PARASITICS=$@.new \
		$(VIEWS_RUN) flow/write_handoff.tcl > $(VIEWS_WORK)/rc$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/rc$*.log; exit 1; }
	@grep -E "^(Dropped|Extraction rules|Session wall)" $(VIEWS_WORK)/rc$*.log
	@grep -q '^\*DESIGN "sumo_topaz"' $@.new || { echo "$@.new is not the parasitics of sumo_topaz"; exit 1; }
	@awk '/^\*D_NET/ { nets++; total += $$3 } END { printf "Parasitics: %d nets, %.1f pF\n", nets, total; exit !nets }' $@.new
	@mv $@.new $@

# Read each mode's constraints on the netlist and its parasitics, write
# them out, and read the written file back in a fresh session
$(VIEW_SDC): $(VIEWS_DIR)/sumo_topaz_%.sdc: $(REPO)/constraints/%.sdc $(VIEW_NETLIST) $(VIEWS_DIR)/sumo_topaz_rcmax.spef \
		$(REPO)/flow/write_handoff.tcl
	@test -s $< || { echo "$< is missing or empty"; exit 1; }
	@echo "Reading constraints/$*.sdc on the netlist at the slow corner"
	@mkdir -p $(VIEWS_WORK)
	cd $(REPO) && env CORNER=slow NETLIST=$(VIEW_NETLIST) SPEF=$(VIEWS_DIR)/sumo_topaz_rcmax.spef \
		CONSTRAINTS=constraints/$*.sdc SDC=$@.new \
		$(VIEWS_RUN) flow/write_handoff.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	@grep -E "^(Parasitics|Session wall)" $(VIEWS_WORK)/sdc_$*.log
	@! grep -E "$(VIEWS_UNMATCHED)" $(VIEWS_WORK)/sdc_$*.log || { echo "constraints/$*.sdc or the SPEF matches nothing in places"; exit 1; }
	@grep -q "^create_clock" $@.new || { echo "The written $* constraints hold no clock"; exit 1; }
	@echo "Reading the written $* constraints back"
	cd $(REPO) && env CORNER=slow NETLIST=$(VIEW_NETLIST) SPEF=$(VIEWS_DIR)/sumo_topaz_rcmax.spef CONSTRAINTS=$@.new \
		$(VIEWS_RUN) flow/write_handoff.tcl > $(VIEWS_WORK)/sdc_$*_back.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*_back.log; exit 1; }
	@grep -E "^(Parasitics|Session wall)" $(VIEWS_WORK)/sdc_$*_back.log
	@! grep -E "$(VIEWS_UNMATCHED)" $(VIEWS_WORK)/sdc_$*_back.log || { echo "The written $* constraints match nothing in places"; exit 1; }
	@echo "Constraints of $* mode: $$(grep -cvE '^\s*(#|$$)' $<) lines read, $$(grep -cvE '^\s*(#|$$)' $@.new) written and read back, none unmatched"
	@mv $@.new $@

# Drop the board drivers for the timing models
# A driving cell is counted into every arc from its port, and the integrator
# adds the real driver again, so the models are written without them.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/sumo_topaz_func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v "^set_driving_cell" $< > $@
	@! grep -q "set_driving_cell" $@ || { echo "$@ still sets a driving cell"; exit 1; }

# Write each corner's timing model in a session of its own, on the netlist
# and the parasitics of that corner's RC corner
$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS_DIR)/sumo_topaz_$(corner).lib: $(VIEWS_DIR)/sumo_topaz_rc$(EXTRACTION_$(corner)).spef))
$(VIEW_LIBERTY): $(VIEWS_DIR)/sumo_topaz_%.lib: $(VIEW_NETLIST) $(VIEWS_WORK)/model.sdc $(REPO)/flow/write_handoff.tcl
	@echo "Writing the timing model at the $* corner with $(EXTRACTION_$*) RC"
	cd $(REPO) && env CORNER=$* NETLIST=$(VIEW_NETLIST) SPEF=$(VIEWS_DIR)/sumo_topaz_rc$(EXTRACTION_$*).spef \
		CONSTRAINTS=$(VIEWS_WORK)/model.sdc TIMING_MODEL=$@.new \
		$(VIEWS_RUN) flow/write_handoff.tcl > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	@grep -E "^(Parasitics|Session wall)" $(VIEWS_WORK)/$*.log
	@! grep -E "$(VIEWS_UNMATCHED)" $(VIEWS_WORK)/$*.log || { echo "The model's constraints or the SPEF match nothing in places"; exit 1; }
	@grep -q '^ *cell *("sumo_topaz")' $@.new || { echo "$@.new holds no cell sumo_topaz"; exit 1; }
	@set -- $(NOMINAL_$*); awk -v voltage=$$1 -v temperature=$$2 \
		'/^ *nom_voltage/ { found_voltage = $$3 + 0 } /^ *nom_temperature/ { found_temperature = $$3 + 0 } \
		END { exit !(found_voltage == voltage && found_temperature == temperature) }' $@.new \
		|| { echo "$@.new is not at $$1 V and $$2 C"; exit 1; }
	@echo "Timing arcs at the $* corner: $$(grep -c '^ *timing_type' $@.new)"
	@mv $@.new $@

# Check the pads against the pin table, and write the pinout
# The final DEF is not a prerequisite, because its own rule would run the
# layout again. The database stands in for it, and a DEF older than the
# database is refused.
$(VIEW_PINOUT): $(FINAL_ODB_FLOW) $(REPO)/scripts/pinout.py $(REPO)/doc/interface.rst
	@test -s $(FINAL_DEF) || { echo "$(FINAL_DEF) is missing or empty"; exit 1; }
	@test ! $(FINAL_DEF) -ot $< || { echo "$(FINAL_DEF) is older than $<"; exit 1; }
	@echo "Checking the pads of $(FINAL_DEF)"
	@mkdir -p $(VIEWS_WORK)
	@cd $(REPO) && python3 scripts/pinout.py $(FINAL_DEF) --csv $@.new --page doc/pinout.rst \
		> $(VIEWS_WORK)/pinout.log 2>&1; status=$$?; \
		grep -E "FAIL|Error|Pinout check|written|unchanged" $(VIEWS_WORK)/pinout.log; test $$status -eq 0
	@mv $@.new $@

.PHONY: check-pinout
check-pinout: $(VIEW_PINOUT)

# List every view with its size, checksum, layout and commit
$(VIEWS_MANIFEST): $(VIEW_FILES) FORCE
	@commit=$$(git -C $(REPO) rev-parse HEAD) || exit 1; \
	if [ -n "$$(git -C $(REPO) status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	{ echo "file,bytes,sha256,layout,commit"; \
	for file in $(VIEW_FILES); do \
		test -s $$file || { echo "$$file is missing or empty" >&2; exit 1; }; \
		echo "$$(basename $$file),$$(stat -c %s $$file),$$(sha256sum $$file | cut -d ' ' -f 1),$(abspath $(FLOW_BUILD)),$$commit"; \
	done; } > $@.new
	@mv $@.new $@

# Every view, one session at a time
.PHONY: views
.NOTPARALLEL: views
views: $(VIEW_FILES) $(VIEWS_MANIFEST)
	@echo "Hand-off views in $(VIEWS_DIR):"
	@awk -F , 'NR > 1 { printf "  %-26s %11d  %.12s  %s\n", $$1, $$2, $$3, $$5 }' $(VIEWS_MANIFEST)
