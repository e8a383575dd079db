# ============================================================================
# config_sample.mk : configuration sampling bench runs in Poppy
# ============================================================================

CONFIG_SAMPLE_BENCH := tests/config_sample/config_sample_tb.sv
CONFIG_SAMPLE_OLD   ?= e0e344f
CONFIG_SAMPLE_DIR   := $(SIM_CHECK_DIR)/config_sample

# ---------------------------------------------------------------- file lists
$(CONFIG_SAMPLE_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(CONFIG_SAMPLE_BENCH) > $@

$(CONFIG_SAMPLE_DIR)/netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "config-sample-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@$(call netlist_names,$(NETLIST))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(CONFIG_SAMPLE_BENCH) > $@

$(CONFIG_SAMPLE_DIR)/old.f: FORCE
	@rm -rf $(CONFIG_SAMPLE_DIR)/rtl_$(CONFIG_SAMPLE_OLD)
	@mkdir -p $(CONFIG_SAMPLE_DIR)/rtl_$(CONFIG_SAMPLE_OLD)
	@git archive $(CONFIG_SAMPLE_OLD) rtl design.json | tar -x -C $(CONFIG_SAMPLE_DIR)/rtl_$(CONFIG_SAMPLE_OLD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) \
	  $$(cd $(CONFIG_SAMPLE_DIR)/rtl_$(CONFIG_SAMPLE_OLD) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	     | tr ' ' '\n' | sed 's|^|$(CONFIG_SAMPLE_DIR)/rtl_$(CONFIG_SAMPLE_OLD)/|') \
	  $(SIM_HELPERS) $(CONFIG_SAMPLE_BENCH) > $@

# ---------------------------------------------------------------- runs
.PHONY: config-sample-rtl config-sample-netlist config-sample-fault

config-sample-rtl: $(CONFIG_SAMPLE_DIR)/rtl.f
	$(call poppy_check,config_sample_rtl_beam_shift,$<,config_sample_tb,BENCH PASS,+test=beam_shift +period_ns=$(SIM_PERIOD))
	$(call poppy_check,config_sample_rtl_engine_config,$<,config_sample_tb,BENCH PASS,+test=engine_config +period_ns=$(SIM_PERIOD))
	$(call poppy_check,config_sample_rtl_cov_shift,$<,config_sample_tb,BENCH PASS,+test=cov_shift +period_ns=$(SIM_PERIOD))
	$(call poppy_check,config_sample_rtl_noise_init,$<,config_sample_tb,BENCH PASS,+test=noise_init +period_ns=$(SIM_PERIOD))

config-sample-netlist: $(CONFIG_SAMPLE_DIR)/netlist.f
	$(call poppy_check,config_sample_netlist_beam_shift,$<,config_sample_tb,BENCH PASS,+test=beam_shift +period_ns=$(SIM_PERIOD))
	$(call poppy_check,config_sample_netlist_engine_config,$<,config_sample_tb,BENCH PASS,+test=engine_config +period_ns=$(SIM_PERIOD))
	$(call poppy_check,config_sample_netlist_cov_shift,$<,config_sample_tb,BENCH PASS,+test=cov_shift +period_ns=$(SIM_PERIOD))
	$(call poppy_check,config_sample_netlist_noise_init,$<,config_sample_tb,BENCH PASS,+test=noise_init +period_ns=$(SIM_PERIOD))

# On the RTL of release 1.5 every test must fail, each on its own check.
config-sample-fault: $(CONFIG_SAMPLE_DIR)/old.f
	$(call poppy_fault,config_sample_old_beam_shift,$<,config_sample_tb,+test=beam_shift +period_ns=$(SIM_PERIOD),it is the bias of s)
	$(call poppy_fault,config_sample_old_engine_config,$<,config_sample_tb,+test=engine_config +period_ns=$(SIM_PERIOD),probed weights on the grid)
	$(call poppy_fault,config_sample_old_cov_shift,$<,config_sample_tb,+test=cov_shift +period_ns=$(SIM_PERIOD),words not shifted by k)
	$(call poppy_fault,config_sample_old_noise_init,$<,config_sample_tb,+test=noise_init +period_ns=$(SIM_PERIOD),took two NOISE_INIT values)
