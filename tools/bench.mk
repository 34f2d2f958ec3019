# BENCH IN THE SIMULATOR
# The top-level bench runs each entry of design.json's plusargs; the four-state
# check runs on the design, and once more with a clock gate that never opens,
# where it must fail.
BENCH_SIM_EXE ?= poppy
BENCH_DIR := $(BUILD_ROOT)/bench
BENCH_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design_field = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_RTL = $(call design_field," ".join(d["files"]))
BENCH_FILES = $(call design_field," ".join(d["bench"]["files"]))
BENCH_RUNS = $(call design_field,";".join(d["bench"]["plusargs"]))
BROKEN_RTL = $(subst rtl/common/clock_gate.sv,tests/cases/clock_gate_never_open.sv,$(BENCH_RTL))
bench_sim = $(BENCH_SIM_EXE) sim $(1) -v $(BENCH_CELLS) -nospecify -Itb --timescale 1ns/1ps --seed 1

.PHONY: bench-sim xcheck xcheck-broken

bench-sim:
	mkdir -p $(BENCH_DIR)
	cd $(PROJECT_ROOT) && failed=0; \
	echo '$(BENCH_RUNS)' | tr ';' '\n' | while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' '_-'); \
	  $(call bench_sim,$(BENCH_RTL) $(BENCH_FILES) --top lidar_tb) $$run +period_ns=0.714 > $(BENCH_DIR)/$$name.log 2>&1; \
	  last=$$(tail -1 $(BENCH_DIR)/$$name.log); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	  [ $$failed -eq 0 ]; \
	done

xcheck:
	mkdir -p $(BENCH_DIR)
	cd $(PROJECT_ROOT) && $(call bench_sim,$(BENCH_RTL) tb/xcheck_tb.sv --top xcheck_tb) > $(BENCH_DIR)/xcheck.log 2>&1; \
	grep -E 'XCHECK|unknown' $(BENCH_DIR)/xcheck.log | head -5; grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck.log

xcheck-broken:
	mkdir -p $(BENCH_DIR)
	cd $(PROJECT_ROOT) && $(call bench_sim,$(BROKEN_RTL) tb/xcheck_tb.sv --top xcheck_tb) > $(BENCH_DIR)/xcheck_broken.log 2>&1; \
	grep -E 'XCHECK' $(BENCH_DIR)/xcheck_broken.log; grep -q 'XCHECK FAIL' $(BENCH_DIR)/xcheck_broken.log
