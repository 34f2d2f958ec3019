# DESIGN
export DESIGN_NAME = lidar_tile
export DESIGN_NICKNAME = lidar_tile
export PLATFORM = asap7
TILE_DIR := $(PROJECT_ROOT)/flow/tile
COMMON_DIR := $(PROJECT_ROOT)/flow/common
export TILE_BUILD := $(PROJECT_ROOT)/build/tile

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/lidar_tile.v
export SDC_FILE = $(TILE_DIR)/constraints/flow.sdc
export TILE_SDC_FILE = $(SDC_FILE)
export MODEL_SDC_FILE = $(TILE_DIR)/constraints/model.sdc

# CORNERS
# Cells in three flavours; the first gives taps, ties, fill and hold buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# The outline follows the synthesized area; see floorplan.tcl.
export TILE_GROWTH = 1.24
export TILE_UTILIZATION = 0.68
export TILE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# POWER GRID
# Share of the core height, from the north edge, over which the column bus runs on M5 down
# to the capture registers.
export TILE_NORTH_BAND = 0.20
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_DIR)/pdn_band.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PINS
export PRE_IO_PLACEMENT_TCL = $(TILE_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.72
export SCAN_CHAIN_PATTERN = scan_in
export SCAN_SYNC_PATTERN = *.stage1$$*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Wire values and tree cells are set in the hook; the skew bound keeps every port register
# within the sign-off window of 5% of the period around the mean arrival.
export PRE_CTS_TCL = $(TILE_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/cts_repair.tcl

# GLOBAL ROUTE
# Repair of setup, hold and slew runs again on the global routes before detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
export OR_SEED = 11
export DETAILED_ROUTE_END_ITERATION = 64

# FILL
# Plain fillers of one and two sites close every row; decaps are left out, since added after
# routing they can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
