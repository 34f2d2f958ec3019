# TILE LEVEL
TILE_BUILD := $(BUILD_ROOT)/tile
TILE_CONFIG := $(PROJECT_ROOT)/flow/tile/config.mk
TILE_WORK := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/lidar_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/lidar_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/lidar_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_NETLIST := $(TILE_BUILD)/synth/lidar_tile.v
TILE_SYNTH_REPORTS := $(TILE_BUILD)/synth/reports

TILE_RTL ?= rtl/common/lidar_pkg.sv rtl/common/clock_gate.sv rtl/common/sync_2ff.sv \
  $(filter-out rtl/tile/lidar_tile.sv,$(sort $(wildcard rtl/tile/*.sv))) rtl/tile/lidar_tile.sv
TILE_SDC := flow/tile/constraints/flow.sdc
TILE_CONSTRAINTS := $(sort $(wildcard $(PROJECT_ROOT)/flow/tile/constraints/*.sdc))

# The platform overwrites DONT_USE_CELLS, so the flow gets it on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. 25 ps keeps the
# port registers inside sign-off's window of 5% of the period around the mean arrival.
TILE_CTS_ARGS := -max_skew 25

tile_flow = cd $(PROJECT_ROOT) && $(call orfs,$(TILE_CONFIG),$(TILE_WORK),DONT_USE_CELLS='$(TILE_DONT_USE)' CTS_ARGS='$(TILE_CTS_ARGS)' $(1))

# One session of the layout tool on one of the project's scripts, in the flow's environment.
tile_session = cd $(PROJECT_ROOT) && $(call orfs,$(TILE_CONFIG),$(TILE_WORK),DONT_USE_CELLS='$(TILE_DONT_USE)' \
  RUN_SCRIPT=$(PROJECT_ROOT)/$(1) SESSION_ARGS='$(2)' RUN_LOG_NAME_STEM=$(notdir $(basename $(1))) run)

# Pictures come from the open layout viewer, which reads the DEF with the kit's LEFs.
tile_picture = cd $(PROJECT_ROOT) && $(call orfs,$(TILE_CONFIG),$(TILE_WORK),OPENROAD_EXE=$(shell command -v $(VIEW_EXE)) \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/picture.tcl SESSION_ARGS='$(1) $(PROJECT_ROOT)/$(2)' RUN_LOG_NAME_STEM=picture run)

# Register groups of the tile, from the north edge down, for the band report.
TILE_BANDS := capture *capture_* decode *decode_* slot *slot_* neighbor u_west.* range *range_* \
  bin *bin_* lanes u_lane* counters u_counters.* config u_config.*
