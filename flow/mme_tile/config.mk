# Compute tile layout settings
TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME = mme_tile
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(TILE_NETLIST)
export SDC_FILE = $(TILE_ROOT)/constraints/mme_tile.sdc

# Libraries: setup at the slow corner, with all three threshold flavours for repair
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Pins
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -corner_avoidance 2 -min_distance 5 -min_distance_in_tracks

# Placement
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.66
export TNS_END_PERCENT = 100

# Corners: setup and hold repair at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/setRC.tcl

# Clock tree and routing settings have their own files, so that a change there
# restarts the flow at that stage.
include $(TILE_FLOW_DIR)/cts.mk
include $(TILE_FLOW_DIR)/route.mk
