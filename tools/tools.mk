# ============================================================================
# tools.mk : command lines of synthesis, layout and equivalence tools
# ============================================================================

-include $(dir $(lastword $(MAKEFILE_LIST)))sim.mk

THREADS    ?= 8
SYNTH_SETUP_MARGIN ?= 1.0
SIGNOFF_DIR ?= /opt/signoff

# ---------------------------------------------------------------- synthesis
# $(call synthesize,RTL_LIST,SDC,OUT_DIR)
synthesize = gatesyn tools/synth.tcl \
  files=$(1) sdc=$(2) sdc_dir=$(SIGNOFF_DIR) out=$(3) threads=$(THREADS) \
  setup_margin=$(SYNTH_SETUP_MARGIN) \
  "libs=$(CELL_LIB) $(SRAM_LIB)" \
  "lefs=$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
  > $(3)/synth.log 2>&1

# ---------------------------------------------------------------- layout
# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# ---------------------------------------------------------------- versions
tool_versions = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
