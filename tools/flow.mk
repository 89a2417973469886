# Synthesis and layout tool commands

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THREADS := 8
SYNTHESIS := gatesyn
PNR := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
VIEWER := openroad

RTL_FILE_LIST ?= rtl/files.f
LANES ?=

SYNTH_DIR := $(REPO)/build/synth
FLOW_BUILD := $(REPO)/build/flow
STAMPS := $(FLOW_BUILD)/stamps
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/sumo_topaz/base
NETLIST := $(SYNTH_DIR)/sumo_topaz.v
GP_DEF := $(FLOW_BUILD)/sumo_topaz.place_gp.def
EQUIVALENCE_DIR = $(realpath $(FLOW_BUILD))/equivalence
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(KIT)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
PLACED_DEF := $(FLOW_BUILD)/sumo_topaz.place.def
PLACED_PNG := $(REPO)/runs/sumo_topaz_place.png

# Wall time and memory of each step go to STEP_LOG
STEP_LOG ?= $(FLOW_BUILD)/steps.log
MEASURE = python3 $(REPO)/scripts/measure_step.py $(STEP_LOG)

ORFS = $(MEASURE) $(notdir $@) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(NETLIST)
PNR_RUN := env NUM_CORES=$(THREADS) $(PNR) -exit -no_init -threads $(THREADS)

export TMPDIR := /tmp
export FLOW_HOME

# Content stamps: a stamp is rewritten only when the content of its files
# changes, so that a stage reruns only when its inputs really differ
define content-stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@cd $(REPO) && md5sum $(2) > $$@.new && echo "$(3)" >> $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

RTL_FILES = $(shell test -f $(REPO)/$(RTL_FILE_LIST) && grep -v '^\s*\(#\|//\|$$\)' $(REPO)/$(RTL_FILE_LIST))

$(eval $(call content-stamp,rtl,$(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl constraints/func.sdc,LANES=$(LANES)))
$(eval $(call content-stamp,settings,flow/config.mk tools/flow.mk constraints/func.sdc constraints/flow.sdc))
$(eval $(call content-stamp,floorplan,flow/pad_ring.tcl flow/tracks.tcl flow/routing_layers.tcl flow/scan_flops.tcl))
$(eval $(call content-stamp,macros,flow/macros.tcl))
$(eval $(call content-stamp,rows,flow/rows.tcl))
$(eval $(call content-stamp,power_grid,flow/power_grid.tcl))
$(eval $(call content-stamp,scan,flow/scan_chains.tcl))
$(eval $(call content-stamp,clock_tree,flow/clock_prepare.tcl flow/clock_branches.tcl))
$(eval $(call content-stamp,global_route,flow/route_prepare.tcl flow/spare_cells.tcl flow/pad_diodes.tcl flow/routing_layers.tcl))
$(eval $(call content-stamp,detail_route,flow/decap.tcl))
$(eval $(call content-stamp,metal_fill,flow/fill_rules.py flow/fill_large.tcl))
$(eval $(call content-stamp,device_fill,flow/fill_devices.py))

.PHONY: FORCE
FORCE:

# Synthesis at the slow corner. The netlist is replaced only when its
# content changes, and synth.done records that synthesis has run.
$(SYNTH_DIR)/synth.done: $(STAMPS)/rtl.md5
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis of sumo_topaz from $(RTL_FILE_LIST)$(if $(LANES), with LANES = $(LANES))"
	cd $(REPO) && env SYNTH_NETLIST=$(NETLIST).new SYNTH_THREADS=$(THREADS) \
		RTL_FILE_LIST=$(RTL_FILE_LIST) SYNTH_SDC=constraints/func.sdc \
		SYNTH_STAGES=$(SYNTH_DIR)/stages LANES=$(LANES) \
		$(MEASURE) synthesis $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^ +[0-9]+ +[0-9.]+ cells" $(SYNTH_DIR)/synth.log | head -1
	@cmp -s $(NETLIST).new $(NETLIST) && rm -f $(NETLIST).new || mv $(NETLIST).new $(NETLIST)
	@touch $@

$(NETLIST): $(SYNTH_DIR)/synth.done ;

# Layout stages, each rerun only when its inputs change
$(RESULTS)/1_synth.odb: $(NETLIST) $(STAMPS)/settings.md5
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(REPO)/constraints/flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.md5
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/rows.md5
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/power_grid.md5
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/scan.md5
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, routing and finishing
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/clock_tree.md5
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/global_route.md5
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/detail_route.md5
	$(ORFS) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, with the chip's Metal2 rule on the platform's rules
FILL_RULES := $(FLOW_BUILD)/fill.json
LARGE_FILL_RULES := $(FLOW_BUILD)/fill_large.json
$(FILL_RULES): $(STAMPS)/metal_fill.md5
	cd $(REPO) && python3 flow/fill_rules.py $(KIT)/fill.json $@ $(LARGE_FILL_RULES)

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(FILL_RULES)
	$(ORFS) FILL_CONFIG=$(FILL_RULES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Seal ring at the die edge, from the kit's generator
SEAL_RING := $(FLOW_BUILD)/sealring.gds
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# The generator's width runs along y and its height along x, so the die's
# height is passed as width
$(SEAL_RING): $(RESULTS)/6_final.def
	set -- $$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit, $$8 / unit; exit }' $<); \
	cd $(FLOW_BUILD) && env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz \
		-r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$$2 -rd height=$$1 -rd output=$@ > $(FLOW_BUILD)/sealring.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/sealring.log; exit 1)

# Final GDS with the cells, macros, pads, fill and seal ring
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(SEAL_RING)
	$(ORFS) FILL_CONFIG=$(FILL_RULES) SEAL_GDS=$(SEAL_RING) do-gds

# Placed views: DEF for sign-off, timing and a picture
$(GP_DEF): $(RESULTS)/3_3_place_gp.odb
	cd $(REPO) && env DATABASE=$< DEF=$@ $(PNR_RUN) flow/write_views.tcl > $(FLOW_BUILD)/write_gp_def.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/write_gp_def.log; exit 1)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	cd $(REPO) && env DATABASE=$< DEF=$@ $(PNR_RUN) flow/write_views.tcl > $(FLOW_BUILD)/write_def.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/write_def.log; exit 1)

$(FLOW_BUILD)/place_timing_%.rpt: $(RESULTS)/3_place.odb $(REPO)/constraints/%.sdc
	cd $(REPO) && env MODE=$* DATABASE=$< $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 \
		|| (tail -20 $@.log; exit 1)
	mv $@.log $@
	@echo "Placed timing in $* mode:"; grep -E "^(wns|tns|worst)" $@

$(PLACED_PNG): $(PLACED_DEF)
	cd $(REPO) && env QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ \
		$(VIEWER) -exit -no_init -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

# Final layout for sign-off, copied so that a later run leaves it alone
FINAL_DEF := $(FLOW_BUILD)/results/final.def
FINAL_GDS := $(FLOW_BUILD)/results/final.gds
$(FINAL_DEF): $(RESULTS)/6_final.def
	cp $< $@

# Activ and GatPoly fill go into the GDS alone, outside every cell
$(FINAL_GDS): $(RESULTS)/6_final.gds $(STAMPS)/device_fill.md5
	cd $(REPO) && env PDK_ROOT=$(PDK_ROOT) $(MEASURE) device_fill klayout -zz -r flow/fill_devices.py -rd input=$< -rd output=$@.new \
		-rd report=$(FLOW_BUILD)/fill_devices.rpt > $(FLOW_BUILD)/fill_devices.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/fill_devices.log; exit 1)
	grep "filler added" $(FLOW_BUILD)/fill_devices.rpt
	mv $@.new $@

# The sign-off session reads a database of OpenROAD's own, since it cannot
# read the layout tool's, and the DEF alone lacks the pads' LEF
FINAL_DB := $(FLOW_BUILD)/results/final.odb
$(FINAL_DB): $(FINAL_DEF)
	cd $(REPO) && env DEF=$< DATABASE=$@ $(VIEWER) -exit -no_init -no_splash flow/signoff_database.tcl \
		> $(FLOW_BUILD)/signoff_database.log 2>&1 || (tail -20 $(FLOW_BUILD)/signoff_database.log; exit 1)

# Clock insertion delay, skew and the macro branch's lead, one corner a session
FINAL_ODB_FLOW := $(RESULTS)/6_final.odb
$(FLOW_BUILD)/clock_%.rpt: $(RESULTS)/6_final.def
	cd $(REPO) && env CORNER=$* DATABASE=$(FINAL_ODB_FLOW) SPEF=$(RESULTS)/6_final.spef \
		$(PNR_RUN) scripts/clock_report.tcl > $@.log 2>&1; status=$$?; \
		grep -E "^(clock|core_clk|rx_clk|spi_sck|macros) |lead|FAIL|Clock check" $@.log; \
		test $$status -eq 0 && mv $@.log $@

# Floorplan, scan, spare, decap and layer checks on the final DEF
$(FLOW_BUILD)/check_layout.log: $(FINAL_DEF)
	cd $(REPO) && python3 scripts/check_floorplan.py $< > $@.new; status=$$?; \
		grep -E "FAIL|Floorplan check|largest|decap |scan_en" $@.new; \
		test $$status -eq 0 && mv $@.new $@

# Final layout picture
ROUTED_PNG := $(REPO)/runs/sumo_topaz_final.png
$(ROUTED_PNG): $(FINAL_DEF)
	cd $(REPO) && env QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5" \
		$(VIEWER) -exit -no_init -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture_final.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/picture_final.log; exit 1)

.PHONY: clock-report check-layout signoff-layout
clock-report: $(FLOW_BUILD)/clock_slow.rpt $(FLOW_BUILD)/clock_fast.rpt
check-layout: $(FLOW_BUILD)/check_layout.log

# Everything from a clean checkout to the GDS and the views that sign-off reads
signoff-layout: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_DB) clock-report check-layout $(ROUTED_PNG)

.PHONY: cts global-route route gds
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds

.PHONY: synth floorplan place place-gp place-views
synth: $(SYNTH_DIR)/synth.done
floorplan: $(RESULTS)/2_floorplan.odb
place-gp: $(GP_DEF)
place: $(PLACED_DEF) $(PLACED_PNG) $(foreach mode,func mbist shift,$(FLOW_BUILD)/place_timing_$(mode).rpt)

# Placed design checks in each mode
.PHONY: check-design
check-design: $(RESULTS)/3_3_place_gp.odb
	@for mode in func shift mbist; do \
		echo "Checking the globally placed design against constraints/$$mode.sdc"; \
		(cd $(REPO) && env MODE=$$mode DATABASE=$< $(PNR_RUN) flow/check_design.tcl > $(FLOW_BUILD)/check_design_$$mode.log 2>&1); \
		status=$$?; grep -E "^(FAIL|Checked|Design check)" $(FLOW_BUILD)/check_design_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done

# Equivalence of the globally placed netlist with the RTL, run in the real
# folder because the checker refuses a path through a link. The checker
# holds scan_en low only at the port and takes pads for black boxes, so the
# scan enable pad is read as a buffer in every copy to bring the constant to
# the scan flops.
SCAN_ENABLE_PAD_AS_BUFFER = s/sg13g2_IOPadIn(\s+pad_scan_en\s*\(.*?\);)/my $$b = $$1; $$b =~ s{\.p2c\(}{.X(}; $$b =~ s{\.pad\(}{.A(}; "sg13g2_buf_1$$b"/se
# The RTL ties scan_out low and the layout drives it from the chain ends, so
# every copy ties the scan output pads' core inputs low again.
SCAN_OUTPUT_PADS_TIED = s/(sg13g2_IOPadOut4mA\s+pad_scan_out\d\s*\((?:(?!\);).)*?\.c2p\()[^()]*\)/$$1 . "1\x27b0)"/sge

.PHONY: equivalence
equivalence: $(RESULTS)/3_3_place_gp.odb $(NETLIST)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(FLOW_BUILD)/equivalence/in
	cd $(REPO) && env DATABASE=$< NETLIST=$(EQUIVALENCE_DIR)/in/net.v $(PNR_RUN) flow/write_views.tcl \
		> $(EQUIVALENCE_DIR)/write_netlist.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/write_netlist.log; exit 1)
	cd $(REPO) && $(SYNTHESIS) ref --top sumo_topaz --all-boxes $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(if $(LANES),-G LANES=$(LANES)) -o $(EQUIVALENCE_DIR)/in/ref.v \
		--findings $(EQUIVALENCE_DIR)/in/ref.findings -f $(RTL_FILE_LIST) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	for file in $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_DIR)/in/net.v $(EQUIVALENCE_DIR)/in/stages/*.v; do \
		perl -0pi -e '$(SCAN_ENABLE_PAD_AS_BUFFER); $(SCAN_OUTPUT_PADS_TIED)' $$file; done
	sed -e 's|@KIT@|$(KIT)|g' $(REPO)/tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@echo "Proving the globally placed netlist equal to the RTL"
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; test $$status -eq 0

# The CI part of the flow: through global placement, then the checks
.PHONY: ci-flow
ci-flow: $(GP_DEF)
	$(MAKE) --no-print-directory -f $(REPO)/Makefile check-design
	$(MAKE) --no-print-directory -f $(REPO)/Makefile equivalence
	@echo "Early sign-off on $(GP_DEF)"
	cd $(REPO) && signoff run signoff/sumo_topaz.toml --early $(GP_DEF); echo $$? > $(FLOW_BUILD)/early.status
	@echo "Floorplan check on $(GP_DEF)"
	cd $(REPO) && python3 scripts/check_floorplan.py $(GP_DEF)
	@test "$$(cat $(FLOW_BUILD)/early.status)" = 0 || (echo "Early sign-off failed"; exit 1)
