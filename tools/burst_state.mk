# ============================================================================
# burst_state.mk : burst state bench runs in Poppy
# ============================================================================

BURST_STATE_BENCH := tests/burst_state/burst_state_tb.sv
BURST_STATE_OLD   ?= 6cba1c1
BURST_STATE_DIR   := $(SIM_CHECK_DIR)/burst_state

# ---------------------------------------------------------------- file lists
$(BURST_STATE_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(BURST_STATE_BENCH) > $@

$(BURST_STATE_DIR)/netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "burst-state-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@$(call netlist_names,$(NETLIST))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(BURST_STATE_BENCH) > $@

$(BURST_STATE_DIR)/old.f: FORCE
	@rm -rf $(BURST_STATE_DIR)/rtl_$(BURST_STATE_OLD)
	@mkdir -p $(BURST_STATE_DIR)/rtl_$(BURST_STATE_OLD)
	@git archive $(BURST_STATE_OLD) rtl design.json | tar -x -C $(BURST_STATE_DIR)/rtl_$(BURST_STATE_OLD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) \
	  $$(cd $(BURST_STATE_DIR)/rtl_$(BURST_STATE_OLD) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	     | tr ' ' '\n' | sed 's|^|$(BURST_STATE_DIR)/rtl_$(BURST_STATE_OLD)/|') \
	  $(SIM_HELPERS) $(BURST_STATE_BENCH) > $@

# ---------------------------------------------------------------- runs
.PHONY: burst-state-rtl burst-state-netlist burst-state-fault

burst-state-rtl: $(BURST_STATE_DIR)/rtl.f
	$(call poppy_check,burst_state_rtl_cut_pass0,$<,burst_state_tb,BENCH PASS,+test=cut_pass0 +period_ns=$(SIM_PERIOD))
	$(call poppy_check,burst_state_rtl_ctrl_whole,$<,burst_state_tb,BENCH PASS,+test=ctrl_whole +period_ns=$(SIM_PERIOD))

burst-state-netlist: $(BURST_STATE_DIR)/netlist.f
	$(call poppy_check,burst_state_netlist_cut_pass0,$<,burst_state_tb,BENCH PASS,+test=cut_pass0 +period_ns=$(SIM_PERIOD))
	$(call poppy_check,burst_state_netlist_ctrl_whole,$<,burst_state_tb,BENCH PASS,+test=ctrl_whole +period_ns=$(SIM_PERIOD))

# On the RTL of release 1.6 each test must fail, each on its own check.
burst-state-fault: $(BURST_STATE_DIR)/old.f
	$(call poppy_fault,burst_state_old_cut_pass0,$<,burst_state_tb,+test=cut_pass0 +period_ns=$(SIM_PERIOD),reads the state from before)
	$(call poppy_fault,burst_state_old_ctrl_whole,$<,burst_state_tb,+test=ctrl_whole +period_ns=$(SIM_PERIOD),fields of two BURST_CTRL writes)
