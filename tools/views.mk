# Hand-off views

# The views of each layout build go to a folder of their own under
# build/views, so that a layout build folder is only ever read here.
VIEWS_DIR := $(REPO)/build/views/$(notdir $(abspath $(FLOW_BUILD)))
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS := 4
VIEWS_RUN := /usr/bin/time -f "Session wall %e s, peak memory %M KB" \
	env NUM_CORES=$(VIEWS_THREADS) $(PNR) -exit -no_init -threads $(VIEWS_THREADS)

VIEW_CORNERS := slow typ fast
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sumo_topaz_$(corner).lib)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/sumo_topaz.,gds v spef sdc lef) $(VIEW_LIBERTY)

# Nominal voltage and temperature of each corner's cell library
NOMINAL_slow := 1.08 125
NOMINAL_typ := 1.2 25
NOMINAL_fast := 1.32 -40

# Copy the netlist and the parasitics
$(VIEWS_DIR)/sumo_topaz.v: $(RESULTS)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.new
	@grep -q "^module sumo_topaz " $@.new || { echo "$< holds no module sumo_topaz"; exit 1; }
	@mv $@.new $@

$(VIEWS_DIR)/sumo_topaz.spef: $(RESULTS)/6_final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.new
	@grep -q '^\*DESIGN "sumo_topaz"' $@.new || { echo "$< is not the parasitics of sumo_topaz"; exit 1; }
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

# Write the functional constraints and the abstract at the slow corner
$(VIEWS_DIR)/sumo_topaz.sdc $(VIEWS_DIR)/sumo_topaz.lef &: $(FINAL_ODB_FLOW) $(REPO)/constraints/func.sdc $(REPO)/flow/write_handoff.tcl
	@echo "Writing the functional constraints and the abstract of sumo_topaz"
	@mkdir -p $(VIEWS_WORK)
	cd $(REPO) && env CORNER=slow DATABASE=$< CONSTRAINTS=constraints/func.sdc \
		SDC=$(VIEWS_DIR)/sumo_topaz.sdc.new LEF=$(VIEWS_DIR)/sumo_topaz.lef.new \
		$(VIEWS_RUN) flow/write_handoff.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep "^Session wall" $(VIEWS_WORK)/abstract.log
	@! grep -E "not found" $(VIEWS_WORK)/abstract.log || { echo "Some constraints match nothing"; exit 1; }
	@grep -q "^create_clock" $(VIEWS_DIR)/sumo_topaz.sdc.new || { echo "The written constraints hold no clock"; exit 1; }
	@grep -q "^MACRO sumo_topaz" $(VIEWS_DIR)/sumo_topaz.lef.new || { echo "The abstract holds no macro sumo_topaz"; exit 1; }
	@echo "Abstract pins: $$(grep -c '^ *PIN ' $(VIEWS_DIR)/sumo_topaz.lef.new)"
	@mv $(VIEWS_DIR)/sumo_topaz.sdc.new $(VIEWS_DIR)/sumo_topaz.sdc
	@mv $(VIEWS_DIR)/sumo_topaz.lef.new $(VIEWS_DIR)/sumo_topaz.lef

# Drop the board drivers for the timing models
# A driving cell is counted into every arc from its port, and the integrator
# adds the real driver again, so the models are written without them.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/sumo_topaz.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v "^set_driving_cell" $< > $@
	@! grep -q "set_driving_cell" $@ || { echo "$@ still sets a driving cell"; exit 1; }

# Write each corner's timing model in a session of its own
$(VIEW_LIBERTY): $(VIEWS_DIR)/sumo_topaz_%.lib: $(FINAL_ODB_FLOW) $(RESULTS)/6_final.spef $(VIEWS_WORK)/model.sdc \
		$(REPO)/flow/write_handoff.tcl
	@echo "Writing the timing model at the $* corner"
	cd $(REPO) && env CORNER=$* DATABASE=$< CONSTRAINTS=$(VIEWS_WORK)/model.sdc SPEF=$(RESULTS)/6_final.spef \
		TIMING_MODEL=$@.new $(VIEWS_RUN) flow/write_handoff.tcl > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	@grep -E "^(Parasitics|Session wall)" $(VIEWS_WORK)/$*.log
	@! grep -E "not found" $(VIEWS_WORK)/$*.log || { echo "Some constraints match nothing"; exit 1; }
	@grep -q '^ *cell *("sumo_topaz")' $@.new || { echo "$@.new holds no cell sumo_topaz"; exit 1; }
	@set -- $(NOMINAL_$*); awk -v voltage=$$1 -v temperature=$$2 \
		'/^ *nom_voltage/ { found_voltage = $$3 + 0 } /^ *nom_temperature/ { found_temperature = $$3 + 0 } \
		END { exit !(found_voltage == voltage && found_temperature == temperature) }' $@.new \
		|| { echo "$@.new is not at $$1 V and $$2 C"; exit 1; }
	@echo "Timing arcs at the $* corner: $$(grep -c '^ *timing_type' $@.new)"
	@mv $@.new $@

# Every view, one session at a time
.PHONY: views
.NOTPARALLEL: views
views: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
	@echo "Hand-off views in $(VIEWS_DIR):"
	@ls -l $^ | awk '{ print "  " $$NF, $$5 }'
