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

# Timer settings that the hand-off timing models are written with.
MODEL_TIMER_SETTINGS := tools/model_timer.tcl

# ---------------------------------------------------------------- versions
tool_versions = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# ---------------------------------------------------------------- equivalence
# eqcheck runs in the real build folder, since it refuses symbolic links,
# with its inputs in the stage folders below. The stage files are named
# here because the Makefile sets its own names after this include.
EQUIV_DIR     = $(BUILD)/equiv
EQUIV_SYNTH  := $(BUILD)/synth/$(DESIGN).v
EQUIV_PLACED  = $(BUILD)/place/$(DESIGN).odb
EQUIV_WALL   ?= 600
EQUIV_CLOCKS := clk_ais clk_vde pclk scan_clk
SCAN_OUTPUTS := scan_out
SCAN_HOLD    := scan_en=0 scan_mode=0

.PHONY: equiv equiv-place

# $(call equiv_reference,OUT,REMOVED_PORTS)
equiv_reference = gatesyn ref --top $(DESIGN) --lib $(CELL_LIB) --lib $(SRAM_LIB) --threads $(THREADS) \
  $(addprefix --remove-port ,$(2)) --findings $(basename $(1)).findings -o $(1) $$(cat $(RTL_LIST)) \
  > $(basename $(1)).log 2>&1

# $(call equiv_job,JOB,GOLDEN,CANDIDATE,CONSTANTS)
equiv_job = tools/equiv_job.sh --run $(BUILD) --job $(1) --top $(DESIGN) \
  --golden $(2) --candidate $(3) --hints $(BUILD)/synth/stages \
  $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(4)) \
  --lib $(CELL_LIB) --lib $(SRAM_LIB) --wall $(EQUIV_WALL) --threads $(THREADS)

# Only exit 0 is a proof: 1 is a difference and 2 a search without answer.
# $(call equiv_run,JOB)
equiv_run = run=$$(realpath $(BUILD)); job=$$(realpath $(1)); output=$(basename $(1)).out; \
  (cd $$run && eqcheck --config $${job\#$$run/}) > $$output 2>&1; status=$$?; \
  grep -h "Verdict" $$output || tail -5 $$output; exit $$status

$(EQUIV_DIR)/reference/$(DESIGN).v: $(EQUIV_SYNTH)
	@mkdir -p $(@D)
	$(call equiv_reference,$@,)

$(EQUIV_DIR)/reference/$(DESIGN)_functional.v: $(EQUIV_SYNTH)
	@mkdir -p $(@D)
	$(call equiv_reference,$@,$(SCAN_OUTPUTS))

# Each job first checks the netlist that eqcheck will read for a net and an
# instance of one name, which eqcheck accepts (run s6).

# Synthesized netlist
equiv: $(EQUIV_SYNTH) $(EQUIV_DIR)/reference/$(DESIGN).v
	$(call netlist_names,$(EQUIV_SYNTH))
	$(call equiv_job,$(EQUIV_DIR)/synth.yaml,$(EQUIV_DIR)/reference/$(DESIGN).v,$(EQUIV_SYNTH),)
	$(call equiv_run,$(EQUIV_DIR)/synth.yaml)

# Placed netlist, functional modes
$(EQUIV_DIR)/place/$(DESIGN)_placed.v: export INPUT_DB = $(EQUIV_PLACED)
$(EQUIV_DIR)/place/$(DESIGN)_placed.v: export NETLIST_FILE = $(EQUIV_DIR)/place/$(DESIGN)_placed.v
$(EQUIV_DIR)/place/$(DESIGN)_placed.v: $(EQUIV_PLACED) flow/write_netlist.tcl
	@mkdir -p $(@D)
	$(call layout,flow/write_netlist.tcl,$(@D)/write_netlist.log)

$(EQUIV_DIR)/place/$(DESIGN).v: $(EQUIV_DIR)/place/$(DESIGN)_placed.v tools/remove_ports.py
	$(PYTHON) tools/remove_ports.py --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) $< $@

equiv-place: $(EQUIV_DIR)/place/$(DESIGN).v $(EQUIV_DIR)/reference/$(DESIGN)_functional.v
	$(call netlist_names,$<)
	$(call equiv_job,$(EQUIV_DIR)/place.yaml,$(EQUIV_DIR)/reference/$(DESIGN)_functional.v,$<,$(SCAN_HOLD))
	$(call equiv_run,$(EQUIV_DIR)/place.yaml)

# ---------------------------------------------------------------- final netlist equivalence
EQUIV_FINAL := $(BUILD)/final/$(DESIGN).v

.PHONY: equiv-final

# Antenna diodes only load a net and have no function, and the checker
# would let them off by its own rule. They are dropped from the copy so
# that the verdict names every cell that it leaves out; one left behind
# (an instance written across lines) stops the run.
$(EQUIV_DIR)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb tools/remove_ports.py
	@mkdir -p $(@D)
	sed -E '/^ *sky130_fd_sc_hd__diode_2 +[^ ]+ +\(\.DIODE\([^()]*\)\);$$/d' $(EQUIV_FINAL) > $(@D)/$(DESIGN)_routed.v
	@if grep -q 'sky130_fd_sc_hd__diode_2' $(@D)/$(DESIGN)_routed.v; then \
	  echo "equiv-final: diodes left in $(@D)/$(DESIGN)_routed.v"; exit 1; fi
	$(PYTHON) tools/remove_ports.py --top $(DESIGN) $(addprefix --port ,$(SCAN_OUTPUTS)) $(@D)/$(DESIGN)_routed.v $@

equiv-final: $(EQUIV_DIR)/final/$(DESIGN).v $(EQUIV_DIR)/reference/$(DESIGN)_functional.v
	$(call netlist_names,$<)
	$(call equiv_job,$(EQUIV_DIR)/final.yaml,$(EQUIV_DIR)/reference/$(DESIGN)_functional.v,$<,$(SCAN_HOLD))
	$(call equiv_run,$(EQUIV_DIR)/final.yaml)

# ---------------------------------------------------------------- routed layout counts
# Open nets, open supply pins, antennas and router markers of the final
# layout, read by the route check.
ROUTE_COUNTS := $(BUILD)/final/route_counts.rpt

$(ROUTE_COUNTS): export INPUT_DB = $(BUILD)/final/$(DESIGN).odb
$(ROUTE_COUNTS): export REPORT_FILE = $(ROUTE_COUNTS)
$(ROUTE_COUNTS): $(BUILD)/final/$(DESIGN).odb scripts/route_counts.tcl
	$(call layout,scripts/route_counts.tcl,$(BUILD)/final/route_counts.log)
