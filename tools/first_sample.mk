# ============================================================================
# first_sample.mk : first sample latency bench runs in Poppy
# ============================================================================

FIRST_SAMPLE_BENCH := tests/first_sample/first_sample_tb.sv
FIRST_SAMPLE_OLD   ?= 6cba1c1
FIRST_SAMPLE_DIR   := $(SIM_CHECK_DIR)/first_sample

# ---------------------------------------------------------------- file lists
$(FIRST_SAMPLE_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(FIRST_SAMPLE_BENCH) > $@

$(FIRST_SAMPLE_DIR)/netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "first-sample-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@$(call netlist_names,$(NETLIST))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(FIRST_SAMPLE_BENCH) > $@

$(FIRST_SAMPLE_DIR)/old.f: FORCE
	@rm -rf $(FIRST_SAMPLE_DIR)/rtl_$(FIRST_SAMPLE_OLD)
	@mkdir -p $(FIRST_SAMPLE_DIR)/rtl_$(FIRST_SAMPLE_OLD)
	@git archive $(FIRST_SAMPLE_OLD) rtl design.json | tar -x -C $(FIRST_SAMPLE_DIR)/rtl_$(FIRST_SAMPLE_OLD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) \
	  $$(cd $(FIRST_SAMPLE_DIR)/rtl_$(FIRST_SAMPLE_OLD) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	     | tr ' ' '\n' | sed 's|^|$(FIRST_SAMPLE_DIR)/rtl_$(FIRST_SAMPLE_OLD)/|') \
	  $(SIM_HELPERS) $(FIRST_SAMPLE_BENCH) > $@

# ---------------------------------------------------------------- runs
.PHONY: first-sample-rtl first-sample-netlist first-sample-fault

first-sample-rtl: $(FIRST_SAMPLE_DIR)/rtl.f
	$(call poppy_check,first_sample_rtl_update_ais,$<,first_sample_tb,BENCH PASS,+test=update_ais +period_ns=$(SIM_PERIOD))
	$(call poppy_check,first_sample_rtl_update_vde,$<,first_sample_tb,BENCH PASS,+test=update_vde +period_ns=$(SIM_PERIOD))
	$(call poppy_check,first_sample_rtl_hold_sweep,$<,first_sample_tb,BENCH PASS,+test=hold_sweep +period_ns=$(SIM_PERIOD))

first-sample-netlist: $(FIRST_SAMPLE_DIR)/netlist.f
	$(call poppy_check,first_sample_netlist_update_ais,$<,first_sample_tb,BENCH PASS,+test=update_ais +period_ns=$(SIM_PERIOD))
	$(call poppy_check,first_sample_netlist_update_vde,$<,first_sample_tb,BENCH PASS,+test=update_vde +period_ns=$(SIM_PERIOD))
	$(call poppy_check,first_sample_netlist_hold_sweep,$<,first_sample_tb,BENCH PASS,+test=hold_sweep +period_ns=$(SIM_PERIOD))

# On the RTL of FIRST_SAMPLE_OLD the sequencer starts no bypass during
# the hold after a grant, so every test must fail on its latency check.
first-sample-fault: $(FIRST_SAMPLE_DIR)/old.f
	$(call poppy_fault,first_sample_old_update_ais,$<,first_sample_tb,+test=update_ais +period_ns=$(SIM_PERIOD),first sample after)
	$(call poppy_fault,first_sample_old_update_vde,$<,first_sample_tb,+test=update_vde +period_ns=$(SIM_PERIOD),first sample after)
	$(call poppy_fault,first_sample_old_hold_sweep,$<,first_sample_tb,+test=hold_sweep +period_ns=$(SIM_PERIOD),while another pass is written)
