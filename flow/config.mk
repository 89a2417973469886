# Sumo-Topaz layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = sumo_topaz
export DESIGN_NICKNAME = sumo_topaz
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/sumo_topaz.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(REPO_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Macros
SRAM_NAMES = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Outline, in um
# The core width holds a row of five 2048x64 macros with 40 um gaps and at
# least 60 um to each side. The height gives 52% utilization to the frozen
# netlist with its scan flops (doc/plan.rst).
CORE_WIDTH = 4250
CORE_HEIGHT = 2877
PAD_RING = 360
export DIE_AREA := 0 0 $(shell awk "BEGIN { print $(CORE_WIDTH) + 2 * $(PAD_RING) }") $(shell awk "BEGIN { print $(CORE_HEIGHT) + 2 * $(PAD_RING) }")
export CORE_AREA := $(PAD_RING) $(PAD_RING) $(shell awk "BEGIN { print $(CORE_WIDTH) + $(PAD_RING) }") $(shell awk "BEGIN { print $(CORE_HEIGHT) + $(PAD_RING) }")

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl

# Clock tree
# The tree is bounded in skew, so that the macro branch keeps its lead and
# the port registers stay near the mean. Cluster size 8 keeps the leaves
# within the Liberty fanout limit.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -apply_ndr none -clone_clock_gates
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_branches.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CORE_TREE_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
export OUTPUT_DELAY_CELLS = sg13g2_dlygate4sd3_1
export HOLD_SLACK_MARGIN = 0.1
# Sign-off's slow corner takes 12% more wire capacitance than the layout's
# extraction, which weighs most on long wires from small drivers, so repair
# aims past zero setup by the same margin as hold.
export SETUP_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl

# Finishing
# Decap goes in before detailed routing, and the fillers after it are plain
# fill cells, because IHP decap cells placed after routing break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
export PRE_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_large.tcl
