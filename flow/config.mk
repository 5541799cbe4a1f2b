export DESIGN_NAME = csid
export PLATFORM = asap7
export FLOW_DIR = $(CURDIR)/flow

# sources
DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sdc/csid_func.sdc
export FLOW_SDC = $(SDC_FILE)
# core period in ps: 889 for the 1.125 GHz grade, 800 for the 1.25 GHz grade (the SDC reads it too)
export CORE_PERIOD ?= 889
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corners and parasitics for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supply.tcl
export TARGET_UTILIZATION = 0.54
# die 289.440 x 180.900 um with a 144.720 x 90.450 um notch, from 54% at RTL freeze
export FROZEN_DIE_HEIGHT = 180.900
export MACRO_HALO = 5

# placement
# At 0.88 the placer packed the logic into two thirds of the core, and detailed routing of run 010 left
# 14,849 violations, most of them in 10 um bins over 70% cell area. At 0.80 with one site of padding the
# placement left the northwest corner and the east end empty, and the routability mode raised any lower
# target back to about 0.77. A target of 0.66 without the routability mode spreads the cells over the
# whole L, and with the new netlist it ended the tree stage at -6.2 ps against -27.3 ps at 0.80
# (runs/012_spread_placement.rst).
export PLACE_DENSITY = 0.66
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.txt
export SCAN_SYNC_FIRST_STAGES = *_sync.stage1*

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Buffers every 80 um and at branch points 40 um apart narrowed the register insertion from 116 to 80 ps
# and the worst hold miss before repair from -99 to -74 ps in a trial of the tree alone (run 006).
# -balance_levels keeps the clock-gate subtrees at like depths. With it the register skew after the tree
# was 114.6 ps at SS and 85.5 ps at FF, against 117.9 and 103.4 without, and hold -57.1 against -76.7 ps
# (runs/011_routable_placement.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 80 \
	-branching_point_buffers_distance 40 -balance_levels -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export MACRO_CLOCK_LEAD = 70
export HOLD_SLACK_MARGIN = 10

# routing
# Setup and hold are repaired again at global-route parasitics. With the scan chains stitched by clock
# net and the placement estimates scaled to the extracted wires, the trial placed at 0.80 came to this
# step at -20.7 ps with 354 failing endpoints, and the step ended at 0.0 ps and hold +10.0 ps in
# 7.4 minutes (runs/012_spread_placement.rst).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
