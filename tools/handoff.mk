# HAND-OFF
# Views of both levels for chip integration, written afresh from the routed databases into
# build/handoff/LEVEL: GDS, LEF, netlists with and without supply pins, SPEF and Liberty at
# each corner, Liberty and SDC of each mode at each corner. The SPEF is the open extractor's,
# from the layout's DEF, as sign-off extracts it. Each Liberty model is written by the layout
# tool in a session of its own, one corner and one mode at a time, on that SPEF. Each SDC file
# is written by the open timer on that SPEF, one mode and corner a session, so that it names
# the register that sign-off picks for the mean clock arrival there.
HANDOFF_BUILD := $(BUILD_ROOT)/handoff
HANDOFF_TILE := $(HANDOFF_BUILD)/lidar_tile
HANDOFF_TOP := $(HANDOFF_BUILD)/lidar_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TILE_COPIES := 8

# The typical corner is none of the flow's corners, so the top's macro views for it are named here.
TOP_TYPICAL_MACRO_LIBS = $(TILE_ABSTRACT)/lidar_tile_typical.lib $(BANK_LIB)

# Run-time copies of the kit's sequential libraries of every corner for the open timer, with
# the clock gates' conditioned falling arc made plain (scripts/icg_liberty.py).
HANDOFF_LIBERTY := $(HANDOFF_BUILD)/liberty
HANDOFF_SEQ_LIBS := $(foreach vt,$(VT_LIST),$(foreach corner,SS TT FF, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(call vt_tag,$(vt))VT_$(corner)_nldm_220123.lib))

# One session of the open timer on one of the project's scripts, in a level's flow environment.
# $(call handoff_open,CONFIG,WORK,SCRIPT,ARGS)
handoff_open = cd $(PROJECT_ROOT) && $(call orfs,$(1),$(2),OPENROAD_EXE=$(shell command -v $(VIEW_EXE)) \
  RUN_SCRIPT=$(PROJECT_ROOT)/$(3) SESSION_ARGS='$(4)' RUN_LOG_NAME_STEM=handoff_$(notdir $(basename $(3))) run)

# The kit has one set of extraction rules, so the three corners' SPEF files hold the same wires.
# $(call handoff_views,SESSION,DATABASE,FOLDER,CONFIG,WORK,DEF)
define handoff_views
	$(call $(1),flow/common/write_abstract.tcl,$(2) $(3) lef)
	$(call $(1),flow/common/write_handoff.tcl,$(2) $(3) netlist)
	$(call handoff_open,$(4),$(5),flow/common/extract_def.tcl,$(6) $(3)/$(notdir $(3))_slow.spef)
	$(foreach corner,typical fast,cp $(3)/$(notdir $(3))_slow.spef $(3)/$(notdir $(3))_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call $(1),flow/common/write_handoff.tcl,$(2) $(3) lib $(corner) $(mode)) &&)) true
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_open,$(4),$(5),flow/common/handoff_sdc.tcl,$(6) $(3) $(mode) $(corner) $(HANDOFF_LIBERTY)) &&)) true
endef

.PHONY: handoff handoff-tile handoff-top handoff-gds-fails handoff-ports handoff-ports-fails port-timing-shifted \
  handoff-figures handoff-figures-fails handoff-liberty handoff-liberty-fails handoff-references \
  handoff-references-fails

handoff: handoff-tile handoff-top
	cd $(HANDOFF_BUILD) && ls -l lidar_tile lidar_top

handoff-liberty:
	rm -rf $(HANDOFF_LIBERTY)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/icg_liberty.py $(HANDOFF_LIBERTY) $(HANDOFF_SEQ_LIBS)

# A clock gate whose falling arc has no condition (tests/cases/liberty_icg_unconditioned.lib)
# must stop the copy.
handoff-liberty-fails:
	mkdir -p $(HANDOFF_BUILD)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/icg_liberty.py $(HANDOFF_BUILD)/liberty_fails \
	  $(PROJECT_ROOT)/tests/cases/liberty_icg_unconditioned.lib > $(HANDOFF_BUILD)/liberty_fails.txt; test $$? -eq 1
	grep "^ICG error: .*clock gate ICGx1_CASE has no falling GCLK arc" $(HANDOFF_BUILD)/liberty_fails.txt

handoff-tile: tile-gds handoff-liberty
	rm -rf $(HANDOFF_TILE)
	mkdir -p $(HANDOFF_TILE)
	cp $(TILE_BUILD)/final.gds $(HANDOFF_TILE)/lidar_tile.gds
	$(call handoff_views,tile_session,$(TILE_BUILD)/final.odb,$(HANDOFF_TILE),$(TILE_CONFIG),$(TILE_WORK),$(TILE_BUILD)/final.def)

# The top's GDS holds the tile's layout, merged by the flow, and the check holds each copy to
# the tile's own GDS. The tile's abstracts come first, as the top's synthesis reads them.
handoff-top: export TYPICAL_MACRO_LIBS = $(TOP_TYPICAL_MACRO_LIBS)
handoff-top: tile-views top-gds handoff-liberty
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_blocks.py $(TOP_BUILD)/final.gds lidar_tile $(HANDOFF_TILE_COPIES) $(TILE_BUILD)/final.gds
	cp $(TOP_BUILD)/final.gds $(HANDOFF_TOP)/lidar_top.gds
	$(call handoff_views,top_session,$(TOP_BUILD)/final.odb,$(HANDOFF_TOP),$(TOP_CONFIG),$(TOP_WORK),$(TOP_BUILD)/final.def)

# The bank register file is placed in the top with no layout, as the kit has none for it, and
# the GDS check must fail on it.
handoff-gds-fails: top-gds
	mkdir -p $(HANDOFF_BUILD)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_blocks.py $(TOP_BUILD)/final.gds fakeregfile_128x64 32 \
	  > $(HANDOFF_BUILD)/gds_fails.txt; test $$? -eq 1
	grep "^GDS fault: fakeregfile_128x64 has no layout" $(HANDOFF_BUILD)/gds_fails.txt

# PORT TIMING
# Each level's ports timed on its routed database with the hand-off's SPEF and on its Liberty
# model of each mode, at every corner; an arc more than PORT_TOLERANCE_PS apart fails. A case is LEVEL_CORNER for
# the functional model and LEVEL_CORNER_shift for the shift model.
PORT_BUILD := $(HANDOFF_BUILD)/ports
PORT_CORNERS := slow typical fast
PORT_TOLERANCE_PS := 3.0

# $(call port_check,SESSION,LEVEL,DATABASE,LIBERTY,CORNER,MODE,CASE)
define port_check
	mkdir -p $(PORT_BUILD)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/port_timing.py wrapper $(4) $(2) $(PORT_BUILD)/$(7)_wrapper.v
	$(call $(1),scripts/port_timing.tcl,layout $(3) $(HANDOFF_BUILD)/$(2)/$(2)_$(5).spef $(5) $(6) \
	  $(PORT_BUILD)/$(2)_$(5)_$(6)_layout.txt)
	$(call $(1),scripts/port_timing.tcl,model $(4) $(PORT_BUILD)/$(7)_wrapper.v $(5) $(6) $(PORT_BUILD)/$(7)_model.txt)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/port_timing.py compare $(2) $(5) $(6) $(PORT_TOLERANCE_PS) \
	  $(PORT_BUILD)/$(2)_$(5)_$(6)_layout.txt $(PORT_BUILD)/$(7)_model.txt > $(PORT_BUILD)/$(7).txt; \
	  status=$$?; cat $(PORT_BUILD)/$(7).txt; exit $$status
endef

PORT_CASES := $(foreach level,lidar_tile lidar_top,$(foreach corner,$(PORT_CORNERS),$(level)_$(corner) $(level)_$(corner)_shift))
case_corner = $(word 1,$(subst _, ,$(1)))
case_mode = $(or $(word 2,$(subst _, ,$(1))),func)

# $(call port_case,SESSION,LEVEL,DATABASE,FOLDER,CORNER[_shift])
port_case = $(call port_check,$(1),$(2),$(3),$(4)/$(2)_$(call case_mode,$(5))_$(call case_corner,$(5)).lib,$(call case_corner,$(5)),$(call case_mode,$(5)),$(2)_$(5))

port-timing-lidar_tile_%:
	$(call port_case,tile_session,lidar_tile,$(TILE_BUILD)/final.odb,$(HANDOFF_TILE),$*)

# The top's layout at the typical corner reads the tile and bank views that its typical models took.
port-timing-lidar_top_%: export TYPICAL_MACRO_LIBS = $(TOP_TYPICAL_MACRO_LIBS)
port-timing-lidar_top_%:
	$(call port_case,top_session,lidar_top,$(TOP_BUILD)/final.odb,$(HANDOFF_TOP),$*)

# Every level, corner and mode is compared on views written afresh; the target fails after them
# if any failed or gave no verdict.
handoff-ports: handoff
	rm -f $(addprefix $(PORT_BUILD)/,$(addsuffix .txt,$(PORT_CASES))) $(PORT_BUILD)/summary.txt
	-$(MAKE) --no-print-directory -k $(addprefix port-timing-,$(PORT_CASES))
	@for case in $(PORT_CASES); do \
	  grep -h "^PORTS .* largest_gap_ps" $(PORT_BUILD)/$$case.txt 2>/dev/null || echo "PORTS $$case gave no verdict"; \
	done > $(PORT_BUILD)/summary.txt
	@cat $(PORT_BUILD)/summary.txt
	@test $$(grep -c " PASS$$" $(PORT_BUILD)/summary.txt) -eq $(words $(PORT_CASES))

# A model with one clock-to-output arc moved later (tests/cases/liberty_shifted_arc.txt) must
# fail the comparison, on that port.
handoff-ports-fails: handoff-tile
	mkdir -p $(PORT_BUILD)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/port_timing.py shift $(HANDOFF_TILE)/lidar_tile_func_slow.lib \
	  $(PROJECT_ROOT)/tests/cases/liberty_shifted_arc.txt $(PORT_BUILD)/lidar_tile_shifted.lib
	@if $(MAKE) --no-print-directory port-timing-shifted; then \
	  echo "handoff-ports-fails: the shifted arc passed"; exit 1; \
	fi
	grep "^PORTS gap: col_grant\[3\] clock-to-output late" $(PORT_BUILD)/lidar_tile_slow_shifted.txt
	grep "^PORTS lidar_tile slow .* FAIL$$" $(PORT_BUILD)/lidar_tile_slow_shifted.txt

port-timing-shifted:
	$(call port_check,tile_session,lidar_tile,$(TILE_BUILD)/final.odb,$(PORT_BUILD)/lidar_tile_shifted.lib,slow,func,lidar_tile_slow_shifted)

# MODEL FIGURES
# Minimum period and clock insertion from each level's functional models, widest input hold
# and latest clock-to-output from the model tables of the port comparison, at every corner,
# into build/handoff/figures.txt. The comparison runs first, so every figure is of views
# written afresh and held to the layouts.
FIGURE_ROWS = $(foreach level,lidar_tile lidar_top,$(foreach corner,$(PORT_CORNERS), \
  $(level) $(corner) $(HANDOFF_BUILD)/$(level)/$(level)_func_$(corner).lib $(PORT_BUILD)/$(level)_$(corner)_model.txt))

handoff-figures: handoff-ports
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_figures.py $(FIGURE_ROWS) > $(HANDOFF_BUILD)/figures.txt; \
	  status=$$?; cat $(HANDOFF_BUILD)/figures.txt; exit $$status

# A model whose clock pin has no minimum_period group (tests/cases/liberty_no_period.lib) must fail.
handoff-figures-fails:
	mkdir -p $(HANDOFF_BUILD)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_figures.py lidar_tile slow $(PROJECT_ROOT)/tests/cases/liberty_no_period.lib \
	  $(PROJECT_ROOT)/tests/cases/port_arcs_model.txt > $(HANDOFF_BUILD)/figures_fails.txt; test $$? -eq 2
	grep "^FIGURES error: .* no minimum_period group" $(HANDOFF_BUILD)/figures_fails.txt

# REFERENCE REGISTERS
# Each hand-off SDC file against the constraints that sign-off read in that mode at that corner
# (build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc): every port delay counts from the same
# register, with the same value. Run after the sign-off of both levels and the hand-off.
handoff-references:
	@status=0; for level in lidar_tile lidar_top; do \
	  $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_references.py $$level $(HANDOFF_BUILD)/$$level \
	    $(BUILD_ROOT)/signoff/$$level/timing > $(HANDOFF_BUILD)/references_$$level.txt || status=1; \
	  grep -v "^REFERENCES difference" $(HANDOFF_BUILD)/references_$$level.txt; \
	done; exit $$status

# A hand-off file that counts from another register than sign-off's
# (tests/cases/handoff_references) must fail.
handoff-references-fails:
	mkdir -p $(HANDOFF_BUILD)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_references.py lidar_tile \
	  $(PROJECT_ROOT)/tests/cases/handoff_references/handoff $(PROJECT_ROOT)/tests/cases/handoff_references/signoff func \
	  > $(HANDOFF_BUILD)/references_fails.txt; test $$? -eq 1
	grep "^REFERENCES difference: func typical: input acq clk_core -max counts from u_b.q_reg/CLK" \
	  $(HANDOFF_BUILD)/references_fails.txt
	grep "^REFERENCES lidar_tile 1 of 3 cases differ FAIL$$" $(HANDOFF_BUILD)/references_fails.txt
