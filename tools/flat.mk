# FLAT TIMING
# The routed top is timed with every tile's routed netlist and parasitics in place of its
# timing view, one laypnr session a mode and corner. The tile's inputs are those of its
# sign-off run, whose slack the flat figures are compared with.
FLAT_BUILD := $(BUILD_ROOT)/flat
FLAT_THREADS := 2
FLAT_TOP_DEF ?= $(TOP_BUILD)/routed.def
FLAT_TILE_NETLIST ?= $(BUILD_ROOT)/signoff/lidar_tile/layout/final.v
FLAT_TILE_SPEF_SS ?= $(BUILD_ROOT)/signoff/lidar_tile/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(BUILD_ROOT)/signoff/lidar_tile/parasitics/FF.spef
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

flat_environment = FLAT_FOLDER=$(FLAT_BUILD) \
  FLAT_LEFS='$(SYNTH_LEFS) $(BANK_LEF)' \
  FLAT_SS_LIBS='$(slow_libs) $(BANK_LIB)' \
  FLAT_FF_LIBS='$(subst _SS_,_FF_,$(slow_libs)) $(BANK_LIB)' \
  FLAT_func_SDC='$(PROJECT_ROOT)/flow/top/constraints/func.sdc $(PROJECT_ROOT)/flow/top/constraints/func_case.sdc' \
  FLAT_shift_SDC='$(PROJECT_ROOT)/flow/top/constraints/shift.sdc' \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_MODULE=lidar_tile FLAT_TILE_COPIES=8

flat_session = $(OPENROAD_EXE) -exit -no_init -threads $(FLAT_THREADS) -no_splash $(PROJECT_ROOT)/scripts/flat_timing.tcl

# $(call flat_time,MODE,CORNER,OVERLAY,TAG)
flat_time = cd $(FLAT_BUILD) && $(flat_environment) FLAT_STEP=time FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) FLAT_OVERLAY='$(3)' FLAT_TAG='$(4)' $(flat_session) > $(FLAT_BUILD)/$(1)_$(2)$(4).log 2>&1

.PHONY: flat-timing flat-timing-extract flat-timing-fails

# The top's routed layout is copied first, since a new route may replace it during the run.
# Its wires are extracted by the open extractor from the DEF, as sign-off's are: the layout
# tool's own extraction of the routed database read the clock trunk's quarter and pair stages
# up to 9 ps early at the slow corner against it, on the same layout.
flat-timing-extract:
	mkdir -p $(FLAT_BUILD)
	cp $(FLAT_TOP_DEF) $(FLAT_BUILD)/lidar_top_routed.def
	ls -l --time-style=+%F_%T $(FLAT_TOP_DEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF_SS) $(FLAT_TILE_SPEF_FF) > $(FLAT_BUILD)/inputs.txt
	cd $(FLAT_BUILD) && FLAT_FOLDER=$(FLAT_BUILD) FLAT_STEP=extract FLAT_TILE_MODULE=lidar_tile \
	  FLAT_TOP_DEF=$(FLAT_BUILD)/lidar_top_routed.def FLAT_DEF_LEFS='$(SYNTH_LEFS) $(TILE_LEF) $(TOP_BANK_LEF)' \
	  FLAT_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl FLAT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(VIEW_EXE) -exit -no_init -threads $(FLAT_THREADS) -no_splash $(PROJECT_ROOT)/scripts/flat_timing.tcl \
	  > $(FLAT_BUILD)/extract.log 2>&1 || { tail -20 $(FLAT_BUILD)/extract.log; exit 1; }

# Every mode and corner runs, and the target fails after them if any failed or did not finish.
flat-timing: flat-timing-extract
	rm -f $(FLAT_BUILD)/summary.txt
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call flat_time,$(mode),$(corner),) ) || status=1; \
	  grep -h "^FLAT $(mode) $(corner) " $(FLAT_BUILD)/$(mode)_$(corner).log >> $(FLAT_BUILD)/summary.txt || \
	    { echo "FLAT $(mode) $(corner) did not finish"; tail -5 $(FLAT_BUILD)/$(mode)_$(corner).log; status=1; };)) \
	cat $(FLAT_BUILD)/summary.txt; \
	exit $$status

# A clock 10% faster than the specification's must fail the functional mode at the slow corner.
flat-timing-fails: flat-timing-extract
	@( $(call flat_time,func,SS,$(PROJECT_ROOT)/tests/cases/flat_short_period.sdc,_short) ) && \
	  { echo "flat-timing-fails: the short period passed"; exit 1; } || true
	grep "^FLAT func SS .* FAIL$$" $(FLAT_BUILD)/func_SS_short.log
