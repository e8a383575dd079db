# ============================================================================
# weight_grant.mk : weight grant bench runs in Poppy
# ============================================================================

WEIGHT_GRANT_BENCH := tests/weight_grant/weight_grant_tb.sv
WEIGHT_GRANT_OLD   ?= e0e344f

# The first mend of the weight grant let framing errors hold off a write to
# a cell of pass 0, which framing_write shows on its RTL.
WEIGHT_GRANT_FRAMING_OLD ?= 0c266b1
WEIGHT_GRANT_DIR   := $(SIM_CHECK_DIR)/weight_grant

# ---------------------------------------------------------------- file lists
$(WEIGHT_GRANT_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(WEIGHT_GRANT_BENCH) > $@

$(WEIGHT_GRANT_DIR)/netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "weight-grant-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@$(call netlist_names,$(NETLIST))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(WEIGHT_GRANT_BENCH) > $@

# $(call weight_grant_old,COMMIT,LIST) exports the RTL of COMMIT and lists it
define weight_grant_old
	@rm -rf $(WEIGHT_GRANT_DIR)/rtl_$(1)
	@mkdir -p $(WEIGHT_GRANT_DIR)/rtl_$(1)
	@git archive $(1) rtl design.json | tar -x -C $(WEIGHT_GRANT_DIR)/rtl_$(1)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) \
	  $$(cd $(WEIGHT_GRANT_DIR)/rtl_$(1) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	     | tr ' ' '\n' | sed 's|^|$(WEIGHT_GRANT_DIR)/rtl_$(1)/|') \
	  $(SIM_HELPERS) $(WEIGHT_GRANT_BENCH) > $(2)
endef

$(WEIGHT_GRANT_DIR)/old.f: FORCE
	$(call weight_grant_old,$(WEIGHT_GRANT_OLD),$@)

$(WEIGHT_GRANT_DIR)/old_framing.f: FORCE
	$(call weight_grant_old,$(WEIGHT_GRANT_FRAMING_OLD),$@)

# ---------------------------------------------------------------- runs
.PHONY: weight-grant-rtl weight-grant-netlist weight-grant-fault

weight-grant-rtl: $(WEIGHT_GRANT_DIR)/rtl.f
	$(call poppy_check,weight_grant_rtl_pause_write,$<,weight_grant_tb,BENCH PASS,+test=pause_write +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_rtl_pause_engine,$<,weight_grant_tb,BENCH PASS,+test=pause_engine +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_rtl_backpressure_write,$<,weight_grant_tb,BENCH PASS,+test=backpressure_write +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_rtl_reset_write,$<,weight_grant_tb,BENCH PASS,+test=reset_write +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_rtl_cut_bypass,$<,weight_grant_tb,BENCH PASS,+test=cut_bypass +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_rtl_valid_late,$<,weight_grant_tb,BENCH PASS,+test=valid_late +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_rtl_framing_write,$<,weight_grant_tb,BENCH PASS,+test=framing_write +period_ns=$(SIM_PERIOD))

weight-grant-netlist: $(WEIGHT_GRANT_DIR)/netlist.f
	$(call poppy_check,weight_grant_netlist_pause_write,$<,weight_grant_tb,BENCH PASS,+test=pause_write +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_netlist_pause_engine,$<,weight_grant_tb,BENCH PASS,+test=pause_engine +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_netlist_backpressure_write,$<,weight_grant_tb,BENCH PASS,+test=backpressure_write +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_netlist_reset_write,$<,weight_grant_tb,BENCH PASS,+test=reset_write +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_netlist_cut_bypass,$<,weight_grant_tb,BENCH PASS,+test=cut_bypass +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_netlist_valid_late,$<,weight_grant_tb,BENCH PASS,+test=valid_late +period_ns=$(SIM_PERIOD))
	$(call poppy_check,weight_grant_netlist_framing_write,$<,weight_grant_tb,BENCH PASS,+test=framing_write +period_ns=$(SIM_PERIOD))

# On the RTL of release 1.5 every test of its defects must fail, each on
# its own check, and framing_write on the RTL of the first mend.
weight-grant-fault: $(WEIGHT_GRANT_DIR)/old.f $(WEIGHT_GRANT_DIR)/old_framing.f
	$(call poppy_fault,weight_grant_old_pause_write,$<,weight_grant_tb,+test=pause_write +period_ns=$(SIM_PERIOD),with the snapshot paused)
	$(call poppy_fault,weight_grant_old_pause_engine,$<,weight_grant_tb,+test=pause_engine +period_ns=$(SIM_PERIOD),engine update not complete)
	$(call poppy_fault,weight_grant_old_backpressure_write,$<,weight_grant_tb,+test=backpressure_write +period_ns=$(SIM_PERIOD),with dmd_ready low)
	$(call poppy_fault,weight_grant_old_reset_write,$<,weight_grant_tb,+test=reset_write +period_ns=$(SIM_PERIOD),completed without pslverr)
	$(call poppy_fault,weight_grant_old_cut_bypass,$<,weight_grant_tb,+test=cut_bypass +period_ns=$(SIM_PERIOD),limit 44)
	$(call poppy_fault,weight_grant_old_valid_late,$<,weight_grant_tb,+test=valid_late +period_ns=$(SIM_PERIOD),formed without element 31)
	$(call poppy_fault,weight_grant_old_framing_write,$(WEIGHT_GRANT_DIR)/old_framing.f,weight_grant_tb,+test=framing_write +period_ns=$(SIM_PERIOD),with a first beat at beats 0 and)
