# Lane tile flow settings

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = lane_tile
export DESIGN_NICKNAME  = lane_tile
export PROJECT_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_TILE_RTL   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES    = $(LANE_TILE_RTL)
export SYNTH_HDL_FRONTEND = slang

# Constraints
export SDC_FILE         = $(PROJECT_ROOT)/constraints/lane_tile_func.sdc
export CONSTRAINTS_SDC  = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

# Libraries and corners
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES)
# The typical corner is read only to write the TT view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT     = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0
export CLOCK_GATE_CELL  = ICGx1_ASAP7_75t_R

# Floorplan
export TILE_UTILIZATION = 57
export TILE_ASPECT      = 1.3
export TILE_PIN_PITCH   = 0.144
export TILE_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/lane_tile/outline.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/lane_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en_in
export PDN_TCL          = $(PROJECT_ROOT)/flow/lane_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY    = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Stitch the chains once global placement has given every flop its place
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_FIRST = 0
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_CHAIN_COUNT = 8
export SCAN_COLUMN_WIDTH = 4
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl

# Repair margins
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 40

# Clock tree, routing and finishing
include $(PROJECT_ROOT)/flow/lane_tile/back_end.mk
