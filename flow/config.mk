# ORFS configuration for sf_slice

export DESIGN_NAME     = sf_slice
export DESIGN_NICKNAME = sf_slice
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# Sources
# The RTL list is taken from design.json.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/sf_slice.sdc
export SF_SDC_FILE        = $(SDC_FILE)

# Macros
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# LVT carries the flops. The clock tree is built from SLVT buffers and gates,
# and the resizer swaps other cells to SLVT only on critical paths.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow at SS, and Yosys's own ABC pass
# before mapping only costs time.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL     = 0
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl

# Floorplan
# The outline was sized once, from the first synthesis of the full RTL at 53%
# utilization and 1.3:1, and is frozen here.
export DIE_AREA  = 0 0 315.182 243.435
export CORE_AREA = 2.160 2.160 312.984 241.110
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_place.tcl
export PLACE_PINS_ARGS      = -min_distance 4 -min_distance_in_tracks

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Standard cells take about a quarter of the area left by the macros. At a
# density of 0.62 the placer packed them into the spine between the macro
# rows, and detailed routing ended its first pass with 54,485 violations
# there, so they are spread further.
export PLACE_DENSITY         = 0.45
# Run 006's detailed route was led by M2 end-of-line keep-outs between
# abutting cells (1,833 of 4,909 violations after the second pass), so each
# cell keeps one free site on either side.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Timing repair
# Run 008's repair against the global route's wire estimate left 255 pins over
# the 320 ps slew limit (up to 401 ps) and setup at -84.3 ps with the routed
# wires, against -30.3 ps at global route. Repair leaves room for both.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN        = 20
export TNS_END_PERCENT    = 100

# Clock tree
# Both clock trees are built by the tree stage's hook (flow/clock_tree.tcl),
# which keeps the tree builder from running. The buffer list only serves the
# stock step's arguments.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_route.tcl
# Detailed routing stops after 16 passes and one antenna round, so that a pass
# to GDS ends in a known time; violations left are counted by sign-off's drc.
export DETAILED_ROUTE_END_ITERATION = 16
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl

export SKIP_REPORT_METRICS = 1
