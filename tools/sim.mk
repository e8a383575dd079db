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
SIM_RUNS := workload ais vde_gaps plan_change reset reset_offsets apb weight_stream \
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

# ---------------------------------------------------------------- mode switch and four-state reset
# Each bench prints one PASS or FAIL line and exits non-zero on failure; a
# run passes only with exit 0 and its PASS line. The fault targets rerun the
# benches on bad inputs and pass only when every such run fails.
SIM_CHECK_DIR := $(SIM_BUILD)/checks
SIM_HELPERS   := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/bf_tb_apb.sv tb/bf_tb_west.sv tb/bf_tb_east.sv

MODE_SWITCH_BENCH := tests/mode_switch/mode_switch_tb.sv
RESET_X_BENCH     := tests/reset_x/reset_x_tb.sv

# $(1) run name, $(2) file list, $(3) top, $(4) PASS line, $(5) extra arguments
define poppy_check
	@mkdir -p $(SIM_CHECK_DIR)
	@start=$$(date +%s.%N); \
	poppy sim -f $(2) --top $(3) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(5) \
	  > $(SIM_CHECK_DIR)/$(1).log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	grep -h '^FIGURE\|^ERROR' $(SIM_CHECK_DIR)/$(1).log | head -60; \
	last=$$(grep -h 'PASS$$\|FAIL' $(SIM_CHECK_DIR)/$(1).log | tail -1); \
	printf '%-24s %-32s exit %d %6.1f s\n' $(1) "$$last" $$status $$(echo "$$end - $$start" | bc); \
	[ $$status -eq 0 ] && [ "$$last" = "$(4)" ]
endef

# $(1) run name, $(2) file list, $(3) top, $(4) extra arguments, $(5) message
# that the log must hold, so that the run fails on the check it is meant for
define poppy_fault
	@mkdir -p $(SIM_CHECK_DIR)
	@poppy sim -f $(2) --top $(3) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(4) \
	  > $(SIM_CHECK_DIR)/$(1).log 2>&1; \
	status=$$?; \
	last=$$(grep -h 'PASS$$\|FAIL' $(SIM_CHECK_DIR)/$(1).log | tail -1); \
	printf '%-24s %-32s exit %d (must fail)\n' $(1) "$$last" $$status; \
	[ -z "$(5)" ] || { hits=$$(grep -c -- "$(5)" $(SIM_CHECK_DIR)/$(1).log); \
	  printf '%-24s %d lines with "%s"\n' $(1) $$hits "$(5)"; [ $$hits -gt 0 ]; } && \
	[ $$status -ne 0 ] && echo "$$last" | grep -q FAIL
endef

# Every seed draws its own switch points and must pass. None of seeds 1 to
# 6 lets the engine update end before its switch, which seed 8 does, and
# seeds 1 to 16 run. Seeds run MODE_SWITCH_JOBS at a time and share
# SIM_THREADS; a seed that leaves no exit status has failed. After each
# simulation the reference model judges the words and weights that the log
# traces, and its verdict ends the log; a seed passes only when both exit
# with 0.
MODE_SWITCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
MODE_SWITCH_JOBS  ?= 4
MODE_SWITCH_THREADS = $(shell t=$$(( $(SIM_THREADS) / $(MODE_SWITCH_JOBS) )); [ $$t -gt 0 ] && echo $$t || echo 1)
MODE_SWITCH_CHECK  := $(PYTHON) model/check_mode_switch.py

# $(1) run name, $(2) file list
define mode_switch_seeds
	@mkdir -p $(SIM_CHECK_DIR)
	@count=0; \
	for seed in $(MODE_SWITCH_SEEDS); do \
	  rm -f $(SIM_CHECK_DIR)/$(1)_seed$$seed.status; \
	  ( start=$$(date +%s.%N); \
	    log=$(SIM_CHECK_DIR)/$(1)_seed$$seed.log; \
	    poppy sim -f $(2) --top mode_switch_tb --seed $$seed --threads $(MODE_SWITCH_THREADS) \
	      --build-threads $(MODE_SWITCH_THREADS) +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    $(MODE_SWITCH_CHECK) $$log > $$log.model 2>&1 || status=$$((status + 2)); \
	    cat $$log.model >> $$log; \
	    echo "$$status $$start $$(date +%s.%N)" > $(SIM_CHECK_DIR)/$(1)_seed$$seed.status ) & \
	  count=$$((count + 1)); \
	  [ $$count -lt $(MODE_SWITCH_JOBS) ] || { wait; count=0; }; \
	done; \
	wait; \
	fails=0; \
	for seed in $(MODE_SWITCH_SEEDS); do \
	  log=$(SIM_CHECK_DIR)/$(1)_seed$$seed.log; \
	  status=1; start=0; end=0; \
	  [ ! -f $(SIM_CHECK_DIR)/$(1)_seed$$seed.status ] || \
	    read status start end < $(SIM_CHECK_DIR)/$(1)_seed$$seed.status; \
	  grep -h '^ERROR' $$log | head -20; \
	  last=$$(grep -h 'PASS$$\|FAIL' $$log | tail -1); \
	  printf '%-20s seed %-3s %-32s exit %d %7.1f s\n' $(1) $$seed "$$last" $$status $$(echo "$$end - $$start" | bc); \
	  [ $$status -eq 0 ] && [ "$$last" = "MODE SWITCH PASS" ] || fails=$$((fails + 1)); \
	done; \
	[ $$fails -eq 0 ]
endef

$(SIM_CHECK_DIR)/mode_switch_rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(MODE_SWITCH_BENCH) > $@

# The netlist runs in zero delay, with the probe on the clock merge cell;
# MODE_SWITCH_PROBE names it where the netlist is flattened.
$(SIM_CHECK_DIR)/mode_switch_netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "mode-switch-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@$(call netlist_names,$(NETLIST))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(if $(MODE_SWITCH_PROBE),-DCLOCK_PROBE=$(MODE_SWITCH_PROBE)) \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(MODE_SWITCH_BENCH) > $@

$(SIM_CHECK_DIR)/reset_x.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(RESET_X_BENCH) > $@

$(SIM_CHECK_DIR)/reset_x_netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "reset-x-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(RESET_X_BENCH) > $@

.PHONY: mode-switch-rtl mode-switch-netlist reset-x reset-x-netlist sim-fault-checks

mode-switch-rtl: $(SIM_CHECK_DIR)/mode_switch_rtl.f
	$(call mode_switch_seeds,mode_switch_rtl,$<)

mode-switch-netlist: $(SIM_CHECK_DIR)/mode_switch_netlist.f
	$(call mode_switch_seeds,mode_switch_netlist,$<)

# Four states throughout: no start value is given to registers or memories.
reset-x: $(SIM_CHECK_DIR)/reset_x.f
	$(call poppy_check,reset_x,$<,reset_x_tb,RESET X PASS,)

reset-x-netlist: $(SIM_CHECK_DIR)/reset_x_netlist.f
	$(call poppy_check,reset_x_netlist,$<,reset_x_tb,RESET X PASS,)

# $(1) run name, $(2) extra arguments, $(3) message that the log must hold;
# the mode-switch bench on seed 1 of the RTL, with the model's verdict
define mode_switch_fault
	@mkdir -p $(SIM_CHECK_DIR)
	@log=$(SIM_CHECK_DIR)/$(1).log; \
	poppy sim -f $(SIM_CHECK_DIR)/mode_switch_rtl.f --top mode_switch_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +seed=$(SIM_SEED) $(2) > $$log 2>&1; \
	status=$$?; \
	$(MODE_SWITCH_CHECK) $$log > $$log.model 2>&1 || status=$$((status + 2)); \
	cat $$log.model >> $$log; \
	last=$$(grep -h 'PASS$$\|FAIL' $$log | tail -1); \
	printf '%-28s %-48s exit %d (must fail)\n' $(1) "$$last" $$status; \
	hits=$$(grep -c -- "$(3)" $$log); \
	printf '%-28s %d lines with "%s"\n' $(1) $$hits "$(3)"; \
	[ $$hits -gt 0 ] && [ $$status -ne 0 ] && echo "$$last" | grep -q FAIL
endef

sim-fault-checks: $(SIM_CHECK_DIR)/mode_switch_rtl.f $(SIM_CHECK_DIR)/reset_x.f
	$(call mode_switch_fault,mode_switch_resume_limit,+resume_limit=500,beams resumed)
	$(call mode_switch_fault,mode_switch_ack_first,+ack_first,ERROR)
	$(call mode_switch_fault,mode_switch_phase_limit,+min_phase_ns=4.5,at the core clock)
	$(call mode_switch_fault,mode_switch_enable_quiet,+enable_quiet_ns=20,limit 20.000 ns)
	$(call mode_switch_fault,mode_switch_plain_gate,+gate_without_latch,seen at the edge)
	$(call mode_switch_fault,mode_switch_open_gate,+vde_gate_open +min_phase_ns=0 +enable_quiet_ns=0,seen at the enable)
	$(call mode_switch_fault,mode_switch_bad_beam,+corrupt_beam,beam mismatch)
	$(call mode_switch_fault,mode_switch_bad_weight,+corrupt_weight,beam mismatch)
	$(call mode_switch_fault,mode_switch_late_engine,+engine_delay=60000,engine update over before the request)
	$(call mode_switch_fault,mode_switch_no_data,+data=tests/mode_switch/missing.hex,not read whole)
	$(call mode_switch_fault,mode_switch_changed_word,+change_held,changed before it was taken)
	$(call mode_switch_fault,mode_switch_lost_descriptor,+drop_descriptor,descriptor mismatch)
	$(call mode_switch_fault,mode_switch_wrong_partial,+wrong_partial,differ from the rule)
	$(call mode_switch_fault,mode_switch_late_cut,+cut_offset=40,not inside a cell)
	$(call mode_switch_fault,mode_switch_quiet_bursts,+burst_floor=1023,no burst open at the close)
	$(call mode_switch_fault,mode_switch_stale_states,+noise_init_offset=1,differ from the new plan's initial state)
	$(call poppy_fault,reset_x_skip_reset,$(SIM_CHECK_DIR)/reset_x.f,reset_x_tb,+skip_reset)

# ---------------------------------------------------------------- scan shift
# The Makefile's NETLIST names the synthesized netlist, which has no chains,
# so only a NETLIST given on the command line replaces the final one.
SCAN_SHIFT_BENCH   := tests/scan_shift/scan_shift_tb.sv
SCAN_SHIFT_DIR     := $(SIM_CHECK_DIR)/scan_shift
SCAN_SHIFT_NETLIST  = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/illampu_bf/final/illampu_bf.v)
SCAN_SHIFT_CHAINS   = $(if $(CHAINS),$(CHAINS),$(BUILD)/place/scan_chains.txt)
SCAN_SHIFT_BROKEN  := $(SCAN_SHIFT_DIR)/broken.v

# $(1) netlist
scan_shift_files = printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify +incdir+$(SCAN_SHIFT_DIR) \
  $(SIM_KIT) $(1) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(SCAN_SHIFT_BENCH)

$(SCAN_SHIFT_DIR)/scan_chains.svh: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(SCAN_SHIFT_CHAINS) --include $@

$(SIM_CHECK_DIR)/scan_shift.f: $(SCAN_SHIFT_DIR)/scan_chains.svh
	@test -f "$(SCAN_SHIFT_NETLIST)" || { echo "scan-shift: no netlist at '$(SCAN_SHIFT_NETLIST)'"; exit 1; }
	@$(call netlist_names,$(SCAN_SHIFT_NETLIST))
	@$(call scan_shift_files,$(SCAN_SHIFT_NETLIST)) > $@

# One flop in the middle of a chain is bypassed, so that chain is one
# flop shorter than the stitch report says.
$(SIM_CHECK_DIR)/scan_shift_fault.f: $(SCAN_SHIFT_DIR)/scan_chains.svh
	$(PYTHON) scripts/scan_chains.py $(SCAN_SHIFT_CHAINS) --netlist $(SCAN_SHIFT_NETLIST) --broken $(SCAN_SHIFT_BROKEN)
	@$(call netlist_names,$(SCAN_SHIFT_BROKEN))
	@$(call scan_shift_files,$(SCAN_SHIFT_BROKEN)) > $@

.PHONY: scan-shift scan-shift-fault

scan-shift: $(SIM_CHECK_DIR)/scan_shift.f
	$(call poppy_check,scan_shift,$<,scan_shift_tb,SCAN SHIFT PASS,)

scan-shift-fault: $(SIM_CHECK_DIR)/scan_shift_fault.f
	$(call poppy_fault,scan_shift_fault,$<,scan_shift_tb,)

# ---------------------------------------------------------------- bank activity
# The workload run with enable counters bound into the units. Verilator
# runs it because the sign-off activity comes from Verilator runs of the
# same bench.
POWER_DIR   ?= $(BUILD)/power
POWER_BENCH := tests/power/bf_power_count.sv tests/power/bf_power_binds.sv
POWER_BIN   := $(POWER_DIR)/verilator/$(SIM_TOP)

$(POWER_BIN): $(SIM_RTL) $(SIM_BENCH) $(POWER_BENCH)
	@mkdir -p $(POWER_DIR)/verilator
	verilator --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --Mdir $(POWER_DIR)/verilator -o $(SIM_TOP) \
	  $(SIM_KIT) $(SIM_RTL) $(SIM_BENCH) $(POWER_BENCH) > $(POWER_DIR)/verilator/build.log 2>&1 \
	  || { tail -30 $(POWER_DIR)/verilator/build.log; exit 1; }

.PHONY: power-activity

# The run fails without BENCH PASS or without counter lines.
power-activity: $(POWER_BIN)
	$(POWER_BIN) +test=workload +period_ns=$(SIM_PERIOD) > $(POWER_DIR)/workload.log 2>&1; \
	status=$$?; \
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log && [ $$status -eq 0 ] \
	  || { tail -20 $(POWER_DIR)/workload.log; exit 1; }; \
	grep -c '^POWER ' $(POWER_DIR)/workload.log

# ---------------------------------------------------------------- update cut bench
# Sign-off runs the update cut bench in coverage and mutants only, since
# the locked bench takes all twelve runs of the design's bench. These
# targets run it on the RTL, on a netlist in zero delay, and on the RTL of
# release 1.4, which has no STATUS[6] and must fail.
UPDATE_CUT_BENCH := tests/update_cut/update_cut_tb.sv
UPDATE_CUT_OLD   ?= b130039

$(SIM_CHECK_DIR)/update_cut_rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(UPDATE_CUT_BENCH) > $@

$(SIM_CHECK_DIR)/update_cut_netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "update-cut-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@$(call netlist_names,$(NETLIST))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(UPDATE_CUT_BENCH) > $@

$(SIM_CHECK_DIR)/update_cut_old.f: FORCE
	@rm -rf $(SIM_CHECK_DIR)/rtl_$(UPDATE_CUT_OLD)
	@mkdir -p $(SIM_CHECK_DIR)/rtl_$(UPDATE_CUT_OLD)
	@git archive $(UPDATE_CUT_OLD) rtl design.json | tar -x -C $(SIM_CHECK_DIR)/rtl_$(UPDATE_CUT_OLD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) \
	  $$(cd $(SIM_CHECK_DIR)/rtl_$(UPDATE_CUT_OLD) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	     | tr ' ' '\n' | sed 's|^|$(SIM_CHECK_DIR)/rtl_$(UPDATE_CUT_OLD)/|') \
	  $(SIM_HELPERS) $(UPDATE_CUT_BENCH) > $@

.PHONY: update-cut-rtl update-cut-netlist update-cut-fault

update-cut-rtl: $(SIM_CHECK_DIR)/update_cut_rtl.f
	$(call poppy_check,update_cut_rtl_flag,$<,update_cut_tb,BENCH PASS,+test=flag +period_ns=$(SIM_PERIOD))
	$(call poppy_check,update_cut_rtl_cut_write,$<,update_cut_tb,BENCH PASS,+test=cut_write +period_ns=$(SIM_PERIOD))

update-cut-netlist: $(SIM_CHECK_DIR)/update_cut_netlist.f
	$(call poppy_check,update_cut_netlist_flag,$<,update_cut_tb,BENCH PASS,+test=flag +period_ns=$(SIM_PERIOD))
	$(call poppy_check,update_cut_netlist_cut_write,$<,update_cut_tb,BENCH PASS,+test=cut_write +period_ns=$(SIM_PERIOD))

update-cut-fault: $(SIM_CHECK_DIR)/update_cut_old.f
	$(call poppy_fault,update_cut_old_flag,$<,update_cut_tb,+test=flag +period_ns=$(SIM_PERIOD),STATUS.6. reads 0)
	$(call poppy_fault,update_cut_old_cut_write,$<,update_cut_tb,+test=cut_write +period_ns=$(SIM_PERIOD),STATUS.6. reads 0)

# ---------------------------------------------------------------- weight grant bench
include $(dir $(lastword $(MAKEFILE_LIST)))weight_grant.mk

# ---------------------------------------------------------------- configuration sampling bench
include $(dir $(lastword $(MAKEFILE_LIST)))config_sample.mk

# ---------------------------------------------------------------- burst state bench
include $(dir $(lastword $(MAKEFILE_LIST)))burst_state.mk

# ---------------------------------------------------------------- first sample bench
include $(dir $(lastword $(MAKEFILE_LIST)))first_sample.mk

# ---------------------------------------------------------------- grid search bench
include $(dir $(lastword $(MAKEFILE_LIST)))grid_search.mk
