# ============================================================================
# sim.mk : testbench runs in Poppy and in Verilator
# ============================================================================

PDK_ROOT   ?= /opt/pdk
PYTHON     ?= python3
SIM_BUILD  ?= build/tb
SIM_THREADS ?= 4
SIM_SEED   ?= 1
SIM_PERIOD ?= 8.680

# ---------------------------------------------------------------- sources
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
           $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

SIM_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SIM_RTL := $(if $(strip $(SIM_RTL)),$(SIM_RTL),rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(wildcard rtl/*.sv)))

SIM_BENCH := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
             tb/bf_tb_apb.sv \
             tb/bf_tb_west.sv \
             tb/bf_tb_east.sv \
             tb/illampu_bf_tb.sv

SIM_TOP := illampu_bf_tb

# One run per entry; the period of clk_ais is added last, as sign-off does.
SIM_RUNS := workload ais vde_gaps plan_change reset reset_offsets apb \
            engine_clusters engine_cases engine_swap engine_fullscale

# ---------------------------------------------------------------- case files
.PHONY: cases bench bench-sim bench-verilator FORCE

cases:
	$(PYTHON) model/make_cases.py

# ---------------------------------------------------------------- Verilator
SIM_VERILATOR_DIR := $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --Mdir $(SIM_VERILATOR_DIR) -o $(SIM_TOP) \
	  $(SIM_KIT) $(SIM_RTL) $(SIM_BENCH) > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

# A run passes only when its last line is BENCH PASS.
bench-verilator: $(SIM_VERILATOR_BIN)
	@fails=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR_BIN) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_VERILATOR_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_VERILATOR_DIR)/$$run.log | tail -1); \
	  printf '%-18s %-12s %6.1f s\n' $$run "$$last" $$(echo "$$end - $$start" | bc); \
	  grep -h '^FIGURE' $(SIM_VERILATOR_DIR)/$$run.log || true; \
	  [ "$$last" = "BENCH PASS" ] || fails=$$((fails + 1)); \
	done; \
	[ $$fails -eq 0 ]

# ---------------------------------------------------------------- Poppy
SIM_POPPY_DIR := $(SIM_BUILD)/poppy

$(SIM_POPPY_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-sim: $(SIM_POPPY_DIR)/files.f
	@fails=0; \
	for run in $(SIM_RUNS); do \
	  poppy sim -f $(SIM_POPPY_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_POPPY_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^poppy: ' $(SIM_POPPY_DIR)/$$run.log | tail -1); \
	  printf '%-18s %-12s exit %d\n' $$run "$$last" $$status; \
	  [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ] || fails=$$((fails + 1)); \
	done; \
	[ $$fails -eq 0 ]

bench: bench-verilator

FORCE:
