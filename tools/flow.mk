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
PLACED_DEF := $(FLOW_BUILD)/sumo_topaz.place.def
PLACED_PNG := $(REPO)/runs/sumo_topaz_place.png

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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
$(eval $(call content-stamp,settings,flow/config.mk tools/flow.mk constraints/func.sdc))
$(eval $(call content-stamp,floorplan,flow/pad_ring.tcl flow/tracks.tcl flow/routing_layers.tcl flow/scan_flops.tcl))
$(eval $(call content-stamp,macros,flow/macros.tcl))
$(eval $(call content-stamp,rows,flow/rows.tcl))
$(eval $(call content-stamp,power_grid,flow/power_grid.tcl))

.PHONY: FORCE
FORCE:

# Synthesis at the slow corner
$(NETLIST): $(STAMPS)/rtl.md5
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis of sumo_topaz from $(RTL_FILE_LIST)$(if $(LANES), with LANES = $(LANES))"
	cd $(REPO) && env SYNTH_NETLIST=$(NETLIST).new SYNTH_THREADS=$(THREADS) \
		RTL_FILE_LIST=$(RTL_FILE_LIST) SYNTH_SDC=constraints/func.sdc \
		SYNTH_STAGES=$(SYNTH_DIR)/stages LANES=$(LANES) \
		$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^ +[0-9]+ +[0-9.]+ cells" $(SYNTH_DIR)/synth.log | head -1
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# Layout stages, each rerun only when its inputs change
$(RESULTS)/1_synth.odb: $(NETLIST) $(STAMPS)/settings.md5
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(REPO)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.md5
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/rows.md5
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/power_grid.md5
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# Placed views: DEF for sign-off, timing and a picture
$(GP_DEF): $(RESULTS)/3_3_place_gp.odb
	cd $(REPO) && env DATABASE=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl > $(FLOW_BUILD)/write_gp_def.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/write_gp_def.log; exit 1)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	cd $(REPO) && env DATABASE=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/write_def.log; exit 1)

$(FLOW_BUILD)/place_timing.rpt: $(RESULTS)/3_place.odb
	cd $(REPO) && env DATABASE=$< $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 \
		|| (tail -20 $@.log; exit 1)
	mv $@.log $@
	@grep -E "^(wns|tns|worst)" $@ || true

$(PLACED_PNG): $(PLACED_DEF)
	cd $(REPO) && env QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ \
		$(VIEWER) -exit -no_init -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

.PHONY: synth floorplan place place-gp place-views
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place-gp: $(GP_DEF)
place: $(PLACED_DEF) $(FLOW_BUILD)/place_timing.rpt $(PLACED_PNG)
