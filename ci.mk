# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

SIGNOFF_CONFIG := signoff/illampu_bf.toml
CI_JOBS        ?= 8

# The update cut, weight grant, configuration sampling, burst state, first
# sample and grid search benches run on the RTL, on a bad RTL, where they
# must fail, and on the synthesized and final netlists. The bad RTL is that
# of an earlier release, or for the grid search bench the RTL with one line
# changed.
EXTRA_BENCHES := update-cut weight-grant config-sample burst-state first-sample grid-search
BENCH_CHECKS  := $(foreach bench,$(EXTRA_BENCHES),$(bench)-rtl $(bench)-fault)

.PHONY: ci ci-function ci-early check-floorplan-fault check-route check-route-fault check-scan-enable check-scan-enable-fault \
        check-netlist-names-fault

# ---------------------------------------------------------------- every landing
ci: ci-function place check-floorplan check-floorplan-fault ci-early final check-route check-route-fault scan-shift scan-shift-fault \
    check-scan-enable check-scan-enable-fault equiv equiv-place equiv-final check-netlist-names-fault $(BENCH_CHECKS) \
    $(addsuffix -final,$(EXTRA_BENCHES))

# Lock, design description, testbench, coverage and mutants on the RTL.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_function

# Constraints and taps of every mode on the placed design.
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out build/signoff/ci_early

# ---------------------------------------------------------------- floorplan check on bad pin orders
# Each case copies the pin order and spoils one row, then checks the placed
# layout against it. The copy as it is must pass; every other case must
# fail with exactly one FAIL line, which holds the given text.
PIN_FAULT = $(BUILD)/pin_order_fault
comma    := ,

# $(call pin_case,CASE,COMMAND) writes the spoiled copy through COMMAND.
pin_case = cat flow/pin_order.txt | $(2) > $(PIN_FAULT)/$(1).txt

# $(call pin_expect,CASE,pass|fail,TEXT)
define pin_expect
	@output=$(PIN_FAULT)/$(1).out; \
	$(FLOORPLAN_CHECK) --pin-order $(PIN_FAULT)/$(1).txt > $$output 2>&1; status=$$?; \
	last=$$(tail -n 1 $$output); \
	if [ $(2) = pass ]; then \
	  [ $$status -eq 0 ] && [ "$$last" = "0 failed" ] && grep '^pass ' $$output | grep -qF -- '$(3)'; \
	else \
	  [ $$status -eq 1 ] && [ "$$last" = "1 failed" ] && grep '^FAIL ' $$output | grep -qF -- '$(3)'; \
	fi || { echo "check-floorplan-fault: $(1) should $(2) with '$(3)'"; grep -v '^     density' $$output; exit 1; }; \
	echo "check-floorplan-fault: $(1), $(2) as expected: $$(grep -m 1 -F -- '$(3)' $$output)"
endef

check-floorplan-fault: $(PLACED) $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef scripts/check_floorplan.py flow/pin_order.txt
	@rm -rf $(PIN_FAULT)
	@mkdir -p $(PIN_FAULT)
	@$(call pin_case,clean,cat)
	$(call pin_expect,clean,pass,228 pins at their pin-order edge)

	@$(call pin_case,pin_moved,awk '$$1 == "chn_valid" { $$6 = sprintf("%.3f", $$6 + 3) } { print }')
	$(call pin_expect,pin_moved,fail,pins off their pin-order place$(comma) such as chn_valid at)

	@$(call pin_case,order_swapped,awk '$$1 == "scan_in[0]" { $$4 = 4 } $$1 == "scan_in[1]" { $$4 = 3 } { print }')
	$(call pin_expect,order_swapped,fail,pin order of the south edge does not follow its offsets)

	@$(call pin_case,layer_changed,awk '$$1 == "dmd_plan" { $$5 = "met4" } { print }')
	$(call pin_expect,layer_changed,fail,pins off their pin-order layer$(comma) such as dmd_plan on met3)

	@$(call pin_case,pin_resized,awk '$$1 == "clk_vde" { $$8 = "1.000" } { print }')
	$(call pin_expect,pin_resized,fail,pins off their pin-order size$(comma) such as clk_vde 2.000)

	@$(call pin_case,row_missing,awk '$$1 != "dmd_valid" { print }')
	$(call pin_expect,row_missing,fail,pins not in the pin order$(comma) such as dmd_valid)

	@$(call pin_case,wrong_edge,awk '$$1 == "dmd_valid" { $$3 = "west"; $$4 = 39 } { print }')
	$(call pin_expect,wrong_edge,fail,pin order puts dmd_valid on the west edge$(comma) target east)

	@$(call pin_case,line_garbled,awk '$$1 == "apb_pready" { $$6 = "n/a" } { print }')
	$(call pin_expect,line_garbled,fail,not understood: apb_pready)

	@$(call pin_case,file_empty,grep '^#')
	$(call pin_expect,file_empty,fail,holds no pins)

# Router DRC, antennas, open nets and supplies of the final layout, and the
# slack after the ECO. Negative slack passes only while it is pending.
check-route: $(ROUTE_COUNTS) scripts/check_route.py
	$(PYTHON) scripts/check_route.py --design $(DESIGN) --eco $(BUILD)/eco --final $(BUILD)/final \
	  --pending signoff/pending

# ---------------------------------------------------------------- route check on bad inputs
# Each case copies a clean set of inputs and spoils one of them. The clean
# set, and a negative slack that is pending, must pass. Every other case
# must fail with exactly one FAIL line, which holds the given text.
ROUTE_FAULT = $(BUILD)/route_fault
ROUTE_CLEAN = $(ROUTE_FAULT)/clean

# $(call route_case,CASE)
route_case = rm -rf $(ROUTE_FAULT)/$(1) && cp -r $(ROUTE_CLEAN) $(ROUTE_FAULT)/$(1) && cd $(ROUTE_FAULT)/$(1)

# $(call route_expect,CASE,pass|fail,TEXT)
define route_expect
	@output=$(ROUTE_FAULT)/$(1).out; \
	$(PYTHON) scripts/check_route.py --design $(DESIGN) --eco $(ROUTE_FAULT)/$(1)/eco \
	  --final $(ROUTE_FAULT)/$(1)/final --pending $(ROUTE_FAULT)/$(1)/pending > $$output 2>&1; status=$$?; \
	last=$$(tail -n 1 $$output); \
	if [ $(2) = pass ]; then \
	  [ $$status -eq 0 ] && [ "$$last" = "route check: 0 failures" ] && grep '^pass ' $$output | grep -qF -- '$(3)'; \
	else \
	  [ $$status -eq 1 ] && [ "$$last" = "route check: 1 failures" ] && grep '^FAIL ' $$output | grep -qF -- '$(3)'; \
	fi || { echo "check-route-fault: $(1) should $(2) with '$(3)'"; cat $$output; exit 1; }; \
	echo "check-route-fault: $(1), $(2) as expected: $$(grep -m 1 -F -- '$(3)' $$output)"
endef

check-route-fault: scripts/check_route.py
	@rm -rf $(ROUTE_FAULT)
	@mkdir -p $(ROUTE_CLEAN)/eco $(ROUTE_CLEAN)/final
	@printf '%s\n' \
	  'eco before ss: setup wns   -0.076 tns     -0.076  hold wns    0.054 tns      0.000' \
	  'eco after ss: setup wns    0.065 tns      0.000  hold wns    0.430 tns      0.000' \
	  'eco after ff: setup wns    2.441 tns      0.000  hold wns    0.135 tns      0.000' \
	  > $(ROUTE_CLEAN)/eco/eco.log
	@: > $(ROUTE_CLEAN)/eco/drc.rpt
	@: > $(ROUTE_CLEAN)/eco/antenna.rpt
	@printf '%s\n' 'signal_nets 100' 'unrouted_nets 0' 'supply_pins 400' 'unpowered_instances 0' \
	  'antenna_nets 0' 'drc_markers 0' > $(ROUTE_CLEAN)/final/route_counts.rpt
	@printf '%s\n' '$(DESIGN):drc  an item of another check' 'clock_insertion  an item of a project check' \
	  > $(ROUTE_CLEAN)/pending
	$(call route_expect,clean,pass,setup ss: wns 0.065)

	@$(call route_case,setup_pending) && sed -i 's/after ss: setup wns    0.065/after ss: setup wns   -0.120/' eco/eco.log && \
	  echo '$(DESIGN):slack:setup/ais/ss_100C_1v60  -0.120 ns' >> pending
	$(call route_expect,setup_pending,pass,pending as $(DESIGN):slack:setup/ais/ss_100C_1v60)

	@$(call route_case,setup_pending_bare) && sed -i 's/after ss: setup wns    0.065/after ss: setup wns   -0.120/' eco/eco.log && \
	  echo '$(DESIGN):slack:setup/ais/ss_100C_1v60' >> pending
	$(call route_expect,setup_pending_bare,fail,with no figure)

	@$(call route_case,setup_negative) && sed -i 's/after ss: setup wns    0.065/after ss: setup wns   -0.120/' eco/eco.log
	$(call route_expect,setup_negative,fail,setup ss: wns -0.120)

	@$(call route_case,hold_negative) && sed -i 's/hold wns    0.135/hold wns   -0.010/' eco/eco.log && \
	  echo '$(DESIGN):slack:setup/ais/ss_100C_1v60  -0.120 ns' >> pending
	$(call route_expect,hold_negative,fail,hold ff: wns -0.010)

	@$(call route_case,slack_garbled) && sed -i 's/hold wns    0.430/hold wns      n\/a/' eco/eco.log
	$(call route_expect,slack_garbled,fail,unparsable figures)

	@$(call route_case,slack_line_missing) && sed -i '/^eco after ff:/d' eco/eco.log
	$(call route_expect,slack_line_missing,fail,no slack line of corner ff)

	@$(call route_case,eco_log_missing) && rm eco/eco.log
	$(call route_expect,eco_log_missing,fail,eco.log: missing)

	@$(call route_case,drc_violation) && sed -i 's/^drc_markers 0/drc_markers 1/' final/route_counts.rpt && \
	  printf 'violation type: Short\n\tsrcs: net:n1 net:n2\n\tbbox = (10.0000, 20.0000) - (10.1400, 20.2000) on Layer met2\n' > eco/drc.rpt
	$(call route_expect,drc_violation,fail,router DRC: 1 Short on met2)

	@$(call route_case,drc_unlisted) && sed -i 's/^drc_markers 0/drc_markers 3/' final/route_counts.rpt
	$(call route_expect,drc_unlisted,fail,holds 3 markers)

	@$(call route_case,drc_garbled) && echo 'Short on met2 at 10 20' > eco/drc.rpt
	$(call route_expect,drc_garbled,fail,unparsable line)

	@$(call route_case,drc_report_missing) && rm eco/drc.rpt
	$(call route_expect,drc_report_missing,fail,drc.rpt: missing)

	@$(call route_case,markers_unknown) && sed -i '/^drc_markers/d' final/route_counts.rpt
	$(call route_expect,markers_unknown,fail,no drc_markers count)

	@$(call route_case,antenna_report) && printf 'Net: n1\n  Pin:   u1/A (sky130_fd_sc_hd__buf_2)\n' > eco/antenna.rpt
	$(call route_expect,antenna_report,fail,antennas: 1 nets in)

	@$(call route_case,antenna_final) && sed -i 's/^antenna_nets 0/antenna_nets 2/' final/route_counts.rpt
	$(call route_expect,antenna_final,fail,2 nets violate)

	@$(call route_case,unrouted_net) && sed -i 's/^unrouted_nets 0/unrouted_nets 1/' final/route_counts.rpt && \
	  echo 'unrouted_net n1' >> final/route_counts.rpt
	$(call route_expect,unrouted_net,fail,1 of 100 without a wire)

	@$(call route_case,open_supply) && sed -i 's/^unpowered_instances 0/unpowered_instances 1/' final/route_counts.rpt && \
	  echo 'open_supply_pin u1/VPWR' >> final/route_counts.rpt
	$(call route_expect,open_supply,fail,1 instances with an open supply pin)

	@$(call route_case,counts_missing) && rm final/route_counts.rpt
	$(call route_expect,counts_missing,fail,route_counts.rpt: missing)

	@$(call route_case,pending_missing) && rm pending
	$(call route_expect,pending_missing,fail,pending: missing)

# ---------------------------------------------------------------- scan enable
# Shift mode drops hold into the D pins of every scan flop, which is safe
# only while each SCE pin follows scan_en. The check traces every SCE pin of
# the final netlist back to the port through buffers and inverter pairs.
SCAN_ENABLE_NETLIST = $(BUILD)/final/$(DESIGN).v
SCAN_ENABLE_FAULT   = $(BUILD)/scan_enable_fault

scan_enable_check = $(PYTHON) scripts/check_scan_enable.py --top $(DESIGN) --liberty $(CELL_LIB)

check-scan-enable: scripts/check_scan_enable.py
	@test -f $(SCAN_ENABLE_NETLIST) || { echo "check-scan-enable: no netlist at $(SCAN_ENABLE_NETLIST)"; exit 1; }
	$(scan_enable_check) --netlist $(SCAN_ENABLE_NETLIST)

# Each case moves the SCE pin of one flop in a copy of the netlist, and
# the check must fail on it with exactly one FAIL line holding the text.
# $(call scan_enable_expect,CASE,TEXT)
define scan_enable_expect
	@mkdir -p $(SCAN_ENABLE_FAULT)
	@$(scan_enable_check) --netlist $(SCAN_ENABLE_NETLIST) --spoil $(1) --out $(SCAN_ENABLE_FAULT)/$(1).v
	@output=$(SCAN_ENABLE_FAULT)/$(1).out; \
	$(scan_enable_check) --netlist $(SCAN_ENABLE_FAULT)/$(1).v > $$output 2>&1; status=$$?; \
	[ $$status -eq 1 ] && [ "$$(tail -n 1 $$output)" = "scan enable check: 1 failures" ] && \
	  grep '^FAIL ' $$output | grep -qF -- '$(2)' \
	  || { echo "check-scan-enable-fault: $(1) should fail with '$(2)'"; cat $$output; exit 1; }; \
	echo "check-scan-enable-fault: $(1), fail as expected: $$(grep -m 1 '^FAIL ' $$output)"
endef

check-scan-enable-fault: scripts/check_scan_enable.py
	@test -f $(SCAN_ENABLE_NETLIST) || { echo "check-scan-enable-fault: no netlist at $(SCAN_ENABLE_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_ENABLE_FAULT)
	$(call scan_enable_expect,logic,which is neither a buffer nor an inverter)
	$(call scan_enable_expect,inverted,is the inverse of scan_en)

# ---------------------------------------------------------------- netlist names on spoiled copies
# The synthesized and final netlists are copied with one net renamed, in
# escaped form, after the instance that drives it. Each reader of a netlist
# is run on a copy, through its own target where that takes the netlist
# as a variable, and must fail with the clash message. A tool target must
# stop at its name check, since every input that would lead to the tool is
# marked as made (-o) and the simulator writes only below the fault folder.
# Readers of the placed netlist and of the views are given the final copy.
NAMES_FAULT = $(BUILD)/netlist_names_fault
NAMES_SYNTH = $(NAMES_FAULT)/synth.v
NAMES_FINAL = $(NAMES_FAULT)/final.v
NAMES_CLASH = names both a net and an instance
names_make  = $(MAKE) --no-print-directory -o $(NAMES_SYNTH) -o $(NAMES_FINAL)

# $(call names_expect,CASE,COMMAND)
define names_expect
	@output=$(NAMES_FAULT)/$(1).out; \
	( $(2) ) > $$output 2>&1; status=$$?; \
	[ $$status -ne 0 ] && grep -qF -- '$(NAMES_CLASH)' $$output \
	  || { echo "check-netlist-names-fault: $(1) should fail with '$(NAMES_CLASH)'"; tail -n 15 $$output; exit 1; }; \
	echo "check-netlist-names-fault: $(1), fail as expected: $$(grep -m 1 -o 'module .*$(NAMES_CLASH).*' $$output)"
endef

check-netlist-names-fault: scripts/netlist_names.py
	@for input in $(NETLIST) $(BUILD)/final/$(DESIGN).v $(BUILD)/place/scan_chains.txt; do \
	  test -f $$input || { echo "check-netlist-names-fault: no file at $$input"; exit 1; }; \
	done
	@rm -rf $(NAMES_FAULT)
	@mkdir -p $(NAMES_FAULT)/equiv/place $(NAMES_FAULT)/equiv/final $(NAMES_FAULT)/views
	$(call netlist_names,$(NETLIST) $(BUILD)/final/$(DESIGN).v)
	$(PYTHON) scripts/netlist_names.py $(NETLIST) --spoil $(NAMES_SYNTH)
	$(PYTHON) scripts/netlist_names.py $(BUILD)/final/$(DESIGN).v --spoil $(NAMES_FINAL)
	@for copy in equiv/place/$(DESIGN).v equiv/final/$(DESIGN).v views/$(DESIGN).v views/$(DESIGN)_physical.v; do \
	  cp $(NAMES_FINAL) $(NAMES_FAULT)/$$copy; \
	done
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n%s\t%s\t%s\t%s\t%s\t%s\n' \
	  u_burst.u_state.u_macro $(SRAM_NAME) 0.0001 0.0 0.0 0.0001 > $(NAMES_FAULT)/instances.tsv

	$(call names_expect,floorplan,$(names_make) $(NAMES_FAULT)/floorplan.odb FLOORPLAN=$(NAMES_FAULT)/floorplan.odb \
	  NETLIST=$(NAMES_SYNTH) -o $(call stamp,floorplan))
	$(call names_expect,equiv,$(names_make) equiv EQUIV_SYNTH=$(NAMES_SYNTH) EQUIV_DIR=$(NAMES_FAULT)/equiv \
	  -o $(NAMES_FAULT)/equiv/reference/$(DESIGN).v)
	$(call names_expect,equiv_place,$(names_make) equiv-place EQUIV_DIR=$(NAMES_FAULT)/equiv \
	  -o $(NAMES_FAULT)/equiv/place/$(DESIGN).v -o $(NAMES_FAULT)/equiv/reference/$(DESIGN)_functional.v)
	$(call names_expect,equiv_final,$(names_make) equiv-final EQUIV_DIR=$(NAMES_FAULT)/equiv \
	  -o $(NAMES_FAULT)/equiv/final/$(DESIGN).v -o $(NAMES_FAULT)/equiv/reference/$(DESIGN)_functional.v)
	$(call names_expect,mode_switch_netlist,$(names_make) mode-switch-netlist NETLIST=$(NAMES_FINAL) \
	  SIM_BUILD=$(NAMES_FAULT)/tb)
	$(call names_expect,scan_shift,$(names_make) scan-shift NETLIST=$(NAMES_FINAL) SIM_BUILD=$(NAMES_FAULT)/tb \
	  CHAINS=$(BUILD)/place/scan_chains.txt)
	$(call names_expect,scan_shift_fault,$(names_make) scan-shift-fault NETLIST=$(NAMES_FINAL) SIM_BUILD=$(NAMES_FAULT)/tb \
	  CHAINS=$(BUILD)/place/scan_chains.txt)
	$(call names_expect,scan_enable,$(names_make) check-scan-enable SCAN_ENABLE_NETLIST=$(NAMES_FINAL))
	$(call names_expect,power_breakdown,$(PYTHON) scripts/power_breakdown.py $(NAMES_FAULT)/instances.tsv \
	  --netlist $(NAMES_FINAL))
	$(call names_expect,views_sta,$(names_make) $(NAMES_FAULT)/views/netlist_names.txt VIEWS_DIR=$(NAMES_FAULT)/views \
	  -o $(NAMES_FAULT)/views/$(DESIGN).v -o $(NAMES_FAULT)/views/$(DESIGN)_physical.v)
	$(call names_expect,views_readback,$(PYTHON) scripts/readback_views.py netlists --logical $(NAMES_FINAL) \
	  --final $(NAMES_FINAL) --physical $(NAMES_FINAL) --layout $(READBACK_DIR)/layout.txt \
	  --chains $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt --def $(VIEWS_DIR)/$(DESIGN).def)
	@echo "check-netlist-names-fault: every reader refused the spoiled netlists"

# ---------------------------------------------------------------- extra benches on netlists
.PHONY: $(addsuffix -final,$(EXTRA_BENCHES)) $(addsuffix -synth,$(EXTRA_BENCHES))

$(addsuffix -final,$(EXTRA_BENCHES)): %-final:
	$(MAKE) --no-print-directory $*-netlist NETLIST=$(BUILD)/final/$(DESIGN).v SIM_BUILD=build/tb/final

$(addsuffix -synth,$(EXTRA_BENCHES)): %-synth:
	$(MAKE) --no-print-directory $*-netlist NETLIST=$(NETLIST) SIM_BUILD=build/tb/synth

# ---------------------------------------------------------------- SRAM pin slew
# The worst slew at each input bus of the memories in every mode at ss,
# with the parasitics of the last whole sign-off run, against the 0.5 ns
# that the constraints set on the memories' inputs. A record, and no check.
SRAM_SLEW_DIR    := $(BUILD)/final/sram_slew
SRAM_SLEW_MODES  := ais vde shift
SRAM_SLEW_SPEF   ?= build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef

$(SRAM_SLEW_DIR)/%.tsv: $(BUILD)/final/$(DESIGN).def $(SRAM_SLEW_SPEF) constraints/%.sdc scripts/sram_pin_slew.tcl
	@mkdir -p $(@D)
	MODE=$* CORNER=ss SPEF=$(SRAM_SLEW_SPEF) DEF_FILE=$(BUILD)/final/$(DESIGN).def SDC=constraints/$*.sdc \
	  SRAM_NAME=$(SRAM_NAME) SLEW_LIMIT=0.5 OUT_FILE=$@.new \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/sram_pin_slew.tcl > $(SRAM_SLEW_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(SRAM_SLEW_DIR)/$*.log; exit 1; }
	@mv $@.new $@

.PHONY: sram-pin-slew

sram-pin-slew: $(foreach mode,$(SRAM_SLEW_MODES),$(SRAM_SLEW_DIR)/$(mode).tsv)
	@printf 'mode\tcorner\tpin\tworst_slew_ns\tover_0.5_ns\tat\n'
	@cat $^

# ---------------------------------------------------------------- whole sign-off
# Rebuilds every stage to GDS, then runs the sign-off command, which
# records its figures in runs/signoff.csv, the project's own checks and the
# hand-off views, and last the slew table of the memories' inputs; each
# runs even when an earlier one fails.
OWN_CHECKS := check-floorplan check-floorplan-fault check-route check-route-fault scan-shift scan-shift-fault \
              check-scan-enable check-scan-enable-fault equiv equiv-place equiv-final check-netlist-names-fault \
              mode-switch-rtl reset-x sim-fault-checks $(BENCH_CHECKS) clock-report views views-compare \
              views-compare-fault views-readback views-readback-fault views-paths
SIGNOFF_FLAGS ?= --record

.PHONY: signoff
signoff: gds synth
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory mode-switch-netlist NETLIST=$(BUILD)/final/$(DESIGN).v || { echo "signoff: mode-switch-netlist failed"; status=1; }; \
	$(MAKE) --no-print-directory reset-x-netlist NETLIST=$(BUILD)/final/$(DESIGN).v || { echo "signoff: reset-x-netlist failed"; status=1; }; \
	for bench in $(EXTRA_BENCHES); do \
	  for netlist in synth final; do \
	    $(MAKE) --no-print-directory $$bench-$$netlist || { echo "signoff: $$bench-$$netlist failed"; status=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory sram-pin-slew || { echo "signoff: sram-pin-slew failed"; status=1; }; \
	exit $$status
