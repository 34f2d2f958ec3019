# EQUIVALENCE
# Each level's last netlist against its RTL. The sources are searched in this order, so the check
# takes the routed netlist once the flow has written it, and the placed or synthesized one before.
# eqcheck refuses a path through a symbolic link, and build/ is one, so runs go to its real path.
EQCHECK_EXE ?= eqcheck
EQCHECK_BUILD = $(shell readlink -f $(BUILD_ROOT))/eqcheck
EQCHECK_WALL_S ?= 1200
EQCHECK_THREADS ?= 2
EQCHECK_LAYOUT = $(OPENROAD_EXE) -no_init -threads $(EQCHECK_THREADS) -exit

# Scan chains are stitched in the layout: the scan enable is held at 0 and the chain outputs,
# which the RTL ties low, leave both designs. test_mode stays free, so its reset bypass at the
# top and its root gate force in the tile are compared too.
EQCHECK_REMOVE := scan_out
EQCHECK_CONSTANTS := scan_en 0

# Only the port clock is listed: the control clock and every gated clock come from library
# clock gates on clk in both designs, so its ticks drive them all.
EQCHECK_CLOCKS := clk

layout_sources = $(addprefix $(1)/,6_final.v 6_final.odb 5_route.odb 5_3_fillcell.odb 5_2_route.odb \
  5_1_grt.odb 4_cts.odb 3_place.odb)

TILE_EQCHECK_SOURCES = $(call layout_sources,$(TILE_RESULTS)) $(TILE_NETLIST)
TILE_EQCHECK_LIBS = $(slow_libs)
TILE_EQCHECK_RTL = $(TILE_RTL)

# The tiles and the histogram banks are boxes of their Liberty views, compared at their pins.
TOP_EQCHECK_SOURCES = $(call layout_sources,$(TOP_RESULTS)) $(TOP_NETLIST)
TOP_EQCHECK_LIBS = $(slow_libs) $(TILE_SLOW_LIB) $(BANK_LIB)
TOP_EQCHECK_RTL = $(TOP_RTL)

# $(call eqcheck_run,LEVEL,TOP,RTL,LIBS,SOURCES,WORK[,BREAK,EXPECT])
define eqcheck_run
	@cd $(PROJECT_ROOT) && \
	EQCHECK_LEVEL='$(1)' EQCHECK_TOP='$(2)' EQCHECK_RTL='$(3)' EQCHECK_LIBS='$(4)' EQCHECK_SOURCES='$(5)' \
	EQCHECK_WORK='$(6)' EQCHECK_BREAK='$(7)' EQCHECK_EXPECT='$(8)' \
	EQCHECK_REMOVE='$(EQCHECK_REMOVE)' EQCHECK_CONSTANTS='$(EQCHECK_CONSTANTS)' EQCHECK_CLOCKS='$(EQCHECK_CLOCKS)' \
	EQCHECK_EXE='$(EQCHECK_EXE)' EQCHECK_SYNTH_EXE='$(SYNTH_EXE)' EQCHECK_WALL_S='$(EQCHECK_WALL_S)' EQCHECK_THREADS='$(EQCHECK_THREADS)' EQCHECK_LAYOUT='$(EQCHECK_LAYOUT)' TMPDIR=/tmp \
	tclsh $(PROJECT_ROOT)/tools/eqcheck/run.tcl
endef

.PHONY: tile-equivalence top-equivalence tile-equivalence-fails top-equivalence-fails equivalence

# The checks read what the flow last wrote and start none of its stages; CI calls them after the flow.
equivalence: tile-equivalence top-equivalence

tile-equivalence:
	$(call eqcheck_run,tile,lidar_tile,$(TILE_EQCHECK_RTL),$(TILE_EQCHECK_LIBS),$(TILE_EQCHECK_SOURCES),$(EQCHECK_BUILD)/tile)

top-equivalence:
	$(call eqcheck_run,top,lidar_top,$(TOP_EQCHECK_RTL),$(TOP_EQCHECK_LIBS),$(TOP_EQCHECK_SOURCES),$(EQCHECK_BUILD)/top)

# The same checks on a copy of the netlist with two grant outputs exchanged: each target passes
# only when eqcheck reports the difference (exit 1). Swapped inputs of one AO21 in the tile's
# capture logic ended in no answer (exit 2) after ten minutes with the registers free, which
# fails the check but names no difference, so the demonstration miswires the ports instead.
tile-equivalence-fails:
	$(call eqcheck_run,tile,lidar_tile,$(TILE_EQCHECK_RTL),$(TILE_EQCHECK_LIBS),$(TILE_EQCHECK_SOURCES),$(EQCHECK_BUILD)/tile-fails,tests/cases/netlist_swapped_grants.tcl,different)

top-equivalence-fails:
	$(call eqcheck_run,top,lidar_top,$(TOP_EQCHECK_RTL),$(TOP_EQCHECK_LIBS),$(TOP_EQCHECK_SOURCES),$(EQCHECK_BUILD)/top-fails,tests/cases/netlist_swapped_grants.tcl,different)
