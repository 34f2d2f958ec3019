# POWER REPORTS
# Activity comes from gate-level runs of the bench on the top's layout netlist and
# the routed tile netlist, over a window that the bench's RTL run prints. Power is
# taken at the typical corner, per tile from the routed tile and at the top from
# its own database; the bank macros are an estimate from their Liberty.
POWER_BUILD := $(BUILD_ROOT)/power
POWER_SIM_EXE ?= poppy
POWER_SIM_THREADS ?= 1
POWER_TILE_BUILD := $(BUILD_ROOT)/tile
POWER_TOP_BUILD := $(BUILD_ROOT)/top

# The top's furthest stage unless named; a routed database gets its wires extracted.
POWER_TOP_STAGE ?= $(firstword $(foreach stage,final routed cts placed,$(if $(wildcard $(POWER_TOP_BUILD)/$(stage).odb),$(stage))))
POWER_TOP_PARASITICS ?= $(if $(filter final routed,$(POWER_TOP_STAGE)),extract,estimate)
POWER_TILE_DB ?= $(POWER_TILE_BUILD)/final.odb
POWER_TILE_NETLIST ?= $(POWER_TILE_BUILD)/handoff/lidar_tile.v
POWER_TILE_SPEF ?= $(POWER_TILE_BUILD)/handoff/lidar_tile_slow.spef
POWER_TILE_SDC ?= $(POWER_TILE_BUILD)/handoff/lidar_tile_func.sdc
POWER_TOP_SDC ?= $(PROJECT_ROOT)/flow/top/constraints/func.sdc
POWER_BANK_FLOOR_MW ?= 2.0

POWER_NLDM := $(PLATFORM_DIR)/lib/NLDM
POWER_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,$(wildcard $(POWER_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
  $(POWER_TILE_BUILD)/abstract/lidar_tile_typical.lib $(POWER_NLDM)/fakeregfile_128x64.lib

# CASES
# Each case is a bench run and the pair of figures that bound its window.
POWER_CASES := full one_tile idle idle_ambient
power_run_full := +test=workload
power_run_one_tile := +test=one_tile
power_run_idle := +test=idle
power_run_idle_ambient := +test=idle +ambient=1
power_window_full := acq_start_ns acq_end_ns
power_window_one_tile := acq_start_ns acq_end_ns
power_window_idle := idle_start_ns idle_end_ns
power_window_idle_ambient := idle_start_ns idle_end_ns

power_field = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
POWER_RTL = $(call power_field," ".join(d["files"]))
POWER_BENCH = $(call power_field," ".join(d["bench"]["files"]))
POWER_GATES = $(POWER_BUILD)/cells.v rtl/macro/fakeregfile_128x64.sv $(POWER_BUILD)/lidar_tile.v \
  $(POWER_BUILD)/lidar_top.v rtl/common/lidar_pkg.sv
power_sim = $(POWER_SIM_EXE) sim $(1) -nospecify -Itb --timescale 1ns/1ps --seed 1 \
  --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) --top lidar_tb +period_ns=0.714

power_env = PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules POWER_LIBS='$(POWER_LIBS)' \
  POWER_SCOPE=lidar_tb/dut POWER_TILES=8 POWER_BANK_FLOOR_MW=$(POWER_BANK_FLOOR_MW)
power_session = cd $(PROJECT_ROOT) && $(power_env) $(1) $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit $(2)

.PHONY: power-reports power-snapshot power-clock-cells power-tables power-ratios power-ratios-fails power-ir power-ir-limit \
  power-ir-fails $(addprefix power-case-,$(POWER_CASES))

# The snapshot is taken again first, so that no report rests on databases older than the build's.
# Tables, ratios and the drop all run, and the target fails if any failed.
power-reports:
	$(MAKE) --no-print-directory power-snapshot
	$(MAKE) --no-print-directory $(addprefix power-case-,$(POWER_CASES))
	status=0; \
	for step in power-tables power-ratios power-ir; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# SNAPSHOT
# The databases are copied first, so that a layout run in progress can't mix two
# versions into one report; the netlists simulated are the ones that are measured.
power-snapshot:
	@test -n "$(POWER_TOP_STAGE)" || { echo "power-snapshot: no top database under $(POWER_TOP_BUILD)"; exit 1; }
	mkdir -p $(POWER_BUILD)
	cp $(POWER_TOP_BUILD)/$(POWER_TOP_STAGE).odb $(POWER_BUILD)/lidar_top.odb
	cp $(POWER_TOP_BUILD)/$(POWER_TOP_STAGE).def $(POWER_BUILD)/lidar_top.def
	cp $(POWER_TILE_DB) $(POWER_BUILD)/lidar_tile.odb
	cp $(POWER_TILE_NETLIST) $(POWER_BUILD)/lidar_tile.v
	cp $(POWER_TILE_SPEF) $(POWER_BUILD)/lidar_tile.spef
	cp $(POWER_TILE_SDC) $(POWER_BUILD)/lidar_tile.sdc
	cd $(POWER_BUILD) && $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/power/write_netlist.tcl \
	  > write_netlist.log 2>&1 || { tail -20 write_netlist.log; exit 1; }
	$(PYTHON_EXE) scripts/power/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(POWER_BUILD)/cells.v
	printf 'top %s %s (%s parasitics)\ntile final %s\n' $(POWER_TOP_STAGE) \
	  "$$(date -r $(POWER_TOP_BUILD)/$(POWER_TOP_STAGE).odb '+%F %T')" $(POWER_TOP_PARASITICS) \
	  "$$(date -r $(POWER_TILE_DB) '+%F %T')" > $(POWER_BUILD)/databases.txt
	cat $(POWER_BUILD)/databases.txt

# ONE CASE
# The RTL run gives the window's bounds. The gate-level run must print the same
# start, which shows that both run cycle for cycle alike. It is stopped by its
# time limit at the window's end, which the simulator reports as a failed run,
# so only its status line tells that it got there.
define power_case
power-case-$(1):
	mkdir -p $(POWER_BUILD)/$(1)
	cd $(PROJECT_ROOT) && $(call power_sim,$$(POWER_RTL) $$(POWER_BENCH) -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v) \
	  $(power_run_$(1)) > $(POWER_BUILD)/$(1)/rtl.log 2>&1
	grep -q '^BENCH PASS' $(POWER_BUILD)/$(1)/rtl.log
	grep -E '^FIGURE ($(firstword $(power_window_$(1)))|$(lastword $(power_window_$(1)))) ' $(POWER_BUILD)/$(1)/rtl.log \
	  > $(POWER_BUILD)/$(1)/window.txt
	head -1 $(POWER_BUILD)/$(1)/window.txt > $(POWER_BUILD)/$(1)/start.txt
	from=$$$$(awk '$$$$2 == "$(firstword $(power_window_$(1)))" {print $$$$3 * 1000}' $(POWER_BUILD)/$(1)/window.txt); \
	to=$$$$(awk '$$$$2 == "$(lastword $(power_window_$(1)))" {print $$$$3 * 1000}' $(POWER_BUILD)/$(1)/window.txt); \
	test -n "$$$$from" -a -n "$$$$to" || { echo "$(1): no window in the RTL run"; exit 1; }; \
	cd $(PROJECT_ROOT) && /usr/bin/time -f '%e s' -o $(POWER_BUILD)/$(1)/gates.time \
	  $(call power_sim,$(POWER_GATES) $$(POWER_BENCH)) $(power_run_$(1)) \
	  --activity $(POWER_BUILD)/$(1)/activity.saif --activity-scope lidar_tb.dut \
	  --activity-from $$$$from -timeout $$$$to --status $(POWER_BUILD)/$(1)/gates.status --status-ended \
	  > $(POWER_BUILD)/$(1)/gates.log 2>&1; \
	grep -q '^timeout ' $(POWER_BUILD)/$(1)/gates.status || { tail $(POWER_BUILD)/$(1)/gates.log; exit 1; }
	! grep -E '^ERROR|BENCH FAIL' $(POWER_BUILD)/$(1)/gates.log
	grep '^FIGURE $(firstword $(power_window_$(1))) ' $(POWER_BUILD)/$(1)/gates.log | cmp - $(POWER_BUILD)/$(1)/start.txt
	$(MAKE) --no-print-directory power-sessions-$(1)

power-sessions-$(1):
	$(call power_session,POWER_TILE_DB=$(POWER_BUILD)/lidar_tile.odb POWER_TILE_SDC=$(POWER_BUILD)/lidar_tile.sdc \
	  POWER_TILE_SPEF=$(POWER_BUILD)/lidar_tile.spef POWER_SAIF=$(POWER_BUILD)/$(1)/activity.saif \
	  POWER_OUT=$(POWER_BUILD)/$(1) POWER_EXTRA=$$(POWER_EXTRA),scripts/power/tile_power.tcl) \
	  > $(POWER_BUILD)/$(1)/tile_session.log 2>&1 || { tail -20 $(POWER_BUILD)/$(1)/tile_session.log; exit 1; }
	$(call power_session,POWER_TOP_DB=$(POWER_BUILD)/lidar_top.odb POWER_TOP_SDC=$(POWER_TOP_SDC) \
	  POWER_TOP_PARASITICS=$(POWER_TOP_PARASITICS) POWER_SAIF=$(POWER_BUILD)/$(1)/activity.saif \
	  POWER_OUT=$(POWER_BUILD)/$(1) POWER_EXTRA=$$(POWER_EXTRA),scripts/power/top_power.tcl) \
	  > $(POWER_BUILD)/$(1)/top_session.log 2>&1 || { tail -20 $(POWER_BUILD)/$(1)/top_session.log; exit 1; }
	printf 'source top %s, tile routed, gate-level activity %s to %s ns\n' \
	  "$$$$(head -1 $(POWER_BUILD)/databases.txt | cut -d' ' -f2)" \
	  $$$$(awk '{print $$$$3}' $(POWER_BUILD)/$(1)/window.txt) > $(POWER_BUILD)/$(1)/source.txt
	cat $(POWER_BUILD)/$(1)/top.txt $(POWER_BUILD)/$(1)/tiles.txt
endef
$(foreach case,$(POWER_CASES),$(eval $(call power_case,$(case))))

# CLOCK CELLS
# The top's clock cells by master on the full-load activity (scripts/power/clock_cells.tcl),
# from the power sessions of the full case run again with that hook.
power-clock-cells:
	$(MAKE) --no-print-directory power-sessions-full POWER_EXTRA=scripts/power/clock_cells.tcl
	cat $(POWER_BUILD)/full/clock_cells.txt

# TABLES
# By level, tile and group for each case.
power-tables:
	cd $(PROJECT_ROOT) && tclsh scripts/power/tables.tcl $(addprefix $(POWER_BUILD)/,$(POWER_CASES)) \
	  > $(POWER_BUILD)/tables.txt 2>&1; status=$$?; cat $(POWER_BUILD)/tables.txt; exit $$status

# RATIOS
power-ratios:
	cd $(PROJECT_ROOT) && tclsh scripts/power/ratios.tcl $(addprefix $(POWER_BUILD)/,$(POWER_CASES)) \
	  > $(POWER_BUILD)/ratios.txt 2>&1; status=$$?; cat $(POWER_BUILD)/ratios.txt; exit $$status

# The idle activity with every clock gate held open must fail the idle limit.
power-ratios-fails:
	rm -rf $(POWER_BUILD)/gates_open
	mkdir -p $(POWER_BUILD)/gates_open
	cp $(POWER_BUILD)/idle/window.txt $(POWER_BUILD)/gates_open/
	ln -sf $(POWER_BUILD)/idle/activity.saif $(POWER_BUILD)/gates_open/activity.saif
	$(MAKE) --no-print-directory power-sessions-gates_open POWER_EXTRA=$(PROJECT_ROOT)/tests/cases/power_gates_open.tcl
	cd $(PROJECT_ROOT) && ! tclsh scripts/power/ratios.tcl $(addprefix $(POWER_BUILD)/,full one_tile gates_open)

$(eval $(call power_case,gates_open))

# STATIC DROP AT 1.25 TIMES FULL-LOAD POWER
# Each cell's power from the full-load case, scaled, stands in for the analysis's own
# at each level: the tile alone from its M6 pins, once for each tile instance, and the
# top from the bump pads of its sign-off configuration, with the tiles at their
# scaled power. Both rails, at the typical corner's supply.
POWER_IR_SCALE ?= 1.25
POWER_IR_LIMIT_PCT ?= 3.0
POWER_IR_VOLTS ?= 0.7
POWER_IR := $(POWER_BUILD)/ir

power_ir_env = IR_SCALE=$(POWER_IR_SCALE) IR_VOLTS=$(POWER_IR_VOLTS) POWER_SAIF=$(POWER_BUILD)/full/activity.saif
power_top_drop = $(call power_session,$(power_ir_env) POWER_TOP_DB=$(POWER_BUILD)/lidar_top.odb POWER_TOP_SDC=$(POWER_TOP_SDC) \
  POWER_TOP_PARASITICS=$(POWER_TOP_PARASITICS) POWER_CASE=$(POWER_BUILD)/full IR_SOURCES=$(1) \
  IR_ROUTE_HOOK=flow/top/final_report_setup.tcl POWER_OUT=$(2),scripts/power/top_drop.tcl) \
  > $(2)/top_session.log 2>&1 || { tail -20 $(2)/top_session.log; exit 1; }

power-ir:
	test -s $(POWER_BUILD)/full/tiles.txt -a -s $(POWER_BUILD)/full/activity.saif
	rm -rf $(POWER_IR)
	mkdir -p $(POWER_IR)/sources
	cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/power_sources.py $(POWER_BUILD)/lidar_top.def signoff/lidar_top.toml \
	  --check --vsrc $(POWER_IR)/sources --volts $(POWER_IR_VOLTS)
	$(call power_session,$(power_ir_env) POWER_TILE_DB=$(POWER_BUILD)/lidar_tile.odb POWER_TILE_SDC=$(POWER_BUILD)/lidar_tile.sdc \
	  POWER_TILE_SPEF=$(POWER_BUILD)/lidar_tile.spef POWER_OUT=$(POWER_IR),scripts/power/tile_drop.tcl) \
	  > $(POWER_IR)/tile_session.log 2>&1 || { tail -20 $(POWER_IR)/tile_session.log; exit 1; }
	$(call power_top_drop,$(POWER_IR)/sources,$(POWER_IR))
	$(MAKE) --no-print-directory power-ir-limit

power-ir-limit:
	cd $(PROJECT_ROOT) && tclsh scripts/power/drop_limit.tcl $(POWER_IR_SCALE) $(POWER_IR_LIMIT_PCT) \
	  $(POWER_IR)/tile.txt $(POWER_IR)/top.txt > $(POWER_IR)/limit.txt 2>&1; status=$$?; cat $(POWER_IR)/limit.txt; exit $$status

# The top fed from one VDD and one VSS bump at its west end must fail the limit.
power-ir-fails:
	rm -rf $(POWER_BUILD)/ir_west
	mkdir -p $(POWER_BUILD)/ir_west
	$(call power_top_drop,$(PROJECT_ROOT)/tests/cases/ir_west_bumps,$(POWER_BUILD)/ir_west)
	cd $(PROJECT_ROOT) && ! tclsh scripts/power/drop_limit.tcl $(POWER_IR_SCALE) $(POWER_IR_LIMIT_PCT) \
	  $(POWER_IR)/tile.txt $(POWER_BUILD)/ir_west/top.txt
