# SCAN SHIFT
# Every chain of each level is traced in its netlist and flushed in poppy, from X, with the
# kit's cell models. The tile's chains are traced again, end to end, inside the top.
SCAN_BUILD := $(BUILD_ROOT)/scan_shift
SCAN_SIM_EXE ?= poppy
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 600
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# The routed netlist where the level has one, else one written from its placed database.
TILE_SCAN_NETLIST ?= $(firstword $(wildcard $(TILE_BUILD)/handoff/lidar_tile.v $(TILE_RESULTS)/6_final.v) \
  $(SCAN_BUILD)/netlists/lidar_tile_placed.v)
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/handoff/lidar_top.v $(TOP_RESULTS)/6_final.v) \
  $(SCAN_BUILD)/netlists/lidar_top_placed.v)

$(SCAN_BUILD)/netlists/lidar_tile_placed.v: $(TILE_RESULTS)/3_place.odb
	$(call tile_session,scripts/scan_shift/write_netlist.tcl,$< $@)

$(SCAN_BUILD)/netlists/lidar_top_placed.v: $(TOP_RESULTS)/3_place.odb
	$(call top_session,scripts/scan_shift/write_netlist.tcl,$< $@)

# Trace, simulation and comparison of one level: level, work folder, netlists.
# A time-out or a crash of the simulator leaves its exit status, which fails the check.
define scan_shift
	cd $(PROJECT_ROOT) && CELL_MODEL_DIR=$(SCAN_CELL_MODELS) python3 scripts/scan_shift/run_$(1).py prepare $(2) $(3)
	cd $(PROJECT_ROOT) && start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT) $(SCAN_SIM_EXE) sim -f $(2)/sim.f --top $(1)_tb -nospecify --seed 1 \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(SCAN_BUILD)/cache > $(2)/sim.log 2>&1; \
	  status=$$?; echo "scan shift: simulation of $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  python3 scripts/scan_shift/run_$(1).py check $(2) $$status
endef

# A failing run must fail for the broken links, as the report names them.
define scan_shift_fails
	@if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(1); then \
	  echo "$(1): the broken netlist passed"; exit 1; \
	fi
	@for line in $(2); do \
	  grep -q "$$line" $(3)/report.txt || { echo "$(1): no '$$line' in $(3)/report.txt"; exit 1; }; \
	done
	@echo "$(1): failed as expected"
endef

.PHONY: tile-scan-shift top-scan-shift tile-scan-shift-fails top-scan-shift-fails scan-chain-ends-fails \
  tile-scan-shift-broken top-scan-shift-broken

tile-scan-shift: $(TILE_SCAN_NETLIST)
	$(call scan_shift,tile,$(SCAN_BUILD)/tile,$(TILE_SCAN_NETLIST))

top-scan-shift: $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST)
	$(call scan_shift,top,$(SCAN_BUILD)/top,$(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST))

# BROKEN CHAINS
# Tile: chain 1 skips a flop, and a flop of chain 2 has its scan enable tied low.
# Top: the tile's chain 1 skips a flop, in every tile, and a flop of the top's own chain 32 never shifts.
tile-scan-shift-broken: $(TILE_SCAN_NETLIST)
	python3 tests/cases/scan_chain_break.py $< $(SCAN_BUILD)/broken/lidar_tile_skip.v lidar_tile skip 1
	python3 tests/cases/scan_chain_break.py $(SCAN_BUILD)/broken/lidar_tile_skip.v \
	  $(SCAN_BUILD)/broken/lidar_tile.v lidar_tile enable 2
	$(call scan_shift,tile,$(SCAN_BUILD)/tile_broken,$(SCAN_BUILD)/broken/lidar_tile.v)

top-scan-shift-broken: $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST)
	python3 tests/cases/scan_chain_break.py $(TILE_SCAN_NETLIST) $(SCAN_BUILD)/broken/lidar_tile_skip.v lidar_tile skip 1
	python3 tests/cases/scan_chain_break.py $(TOP_SCAN_NETLIST) $(SCAN_BUILD)/broken/lidar_top.v lidar_top enable 32 \
	  $(TILE_SCAN_NETLIST)
	$(call scan_shift,top,$(SCAN_BUILD)/top_broken,$(SCAN_BUILD)/broken/lidar_top.v $(SCAN_BUILD)/broken/lidar_tile_skip.v)

tile-scan-shift-fails:
	$(call scan_shift_fails,tile-scan-shift-broken,'fault chain 1: 2 scan stages' 'fault chain 2: simulated',$(SCAN_BUILD)/tile_broken)

top-scan-shift-fails:
	$(call scan_shift_fails,top-scan-shift-broken,'scan stages after' 'fault chain 32: simulated',$(SCAN_BUILD)/top_broken)

# The chain reader alone on a small netlist whose chains are too long for a limit of 2
# and one of which ends on a synchronizer's first stage.
scan-chain-ends-fails:
	@mkdir -p $(SCAN_BUILD)
	@cd $(PROJECT_ROOT) && if python3 scripts/scan_shift/chains.py scan_chain_ends 2 \
	  tests/cases/scan_chain_ends_synchronizer.v > $(SCAN_BUILD)/chain_ends.txt; then \
	  echo "$@: the bad chains passed"; exit 1; \
	fi
	@for line in 'chain 0: ends on a synchronizer' 'chain 1: 3 flops, more than 2'; do \
	  grep -q "$$line" $(SCAN_BUILD)/chain_ends.txt || { echo "$@: no '$$line'"; exit 1; }; \
	done
	@echo "$@: failed as expected"

# GATING AND THRESHOLD SHARES
# Each level's netlist against 90% of flops behind clock gates and 32% SLVT; the top is
# counted alone and with its tiles.
SHARES_BUILD := $(BUILD_ROOT)/shares

.PHONY: tile-shares top-shares shares-fails

tile-shares: $(TILE_SCAN_NETLIST)
	cd $(PROJECT_ROOT) && python3 scripts/check_shares.py lidar_tile $(SHARES_BUILD)/tile/counts.txt $(TILE_SCAN_NETLIST)

top-shares: $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST)
	cd $(PROJECT_ROOT) && python3 scripts/check_shares.py lidar_top $(SHARES_BUILD)/top/counts.txt \
	  $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST)

shares-fails:
	@cd $(PROJECT_ROOT) && if python3 scripts/check_shares.py shares_bad $(SHARES_BUILD)/bad/counts.txt \
	  tests/cases/shares_bad.v; then \
	  echo "$@: the bad netlist passed"; exit 1; \
	fi
	@for line in 'SLVT 40.0%' '33.3% of flops'; do \
	  grep -q "$$line" $(SHARES_BUILD)/bad/counts.txt || { echo "$@: no '$$line'"; exit 1; }; \
	done
	@echo "$@: failed as expected"
