# ============================================================================
# Makefile : illampu_bf build from RTL to placed layout
# ============================================================================

DESIGN       := illampu_bf
BUILD        ?= build/$(DESIGN)
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
PYTHON       ?= python3
OPENROAD     ?= openroad

include tools/tools.mk
include ci.mk
-include backend.mk

# ---------------------------------------------------------------- kit views
TECH_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB  := $(BUILD)/kit/$(SRAM_NAME).lib
SRAM_LEF  := $(BUILD)/kit/$(SRAM_NAME).lef
CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
ROUTE_CELL_LEF := $(BUILD)/kit/sky130_fd_sc_hd_merged.lef
KIT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Sign-off's extraction rules and the kit's resistance per cut.
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES     := $(foreach rc,min nom max,$(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc).calibre)
CUT_LEF      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# ---------------------------------------------------------------- inputs
RTL_LIST  ?= $(BUILD)/synth/rtl.f
SDC_AIS   ?= constraints/ais.sdc
SDC_VDE   ?= constraints/vde.sdc
SDC_ALL   := $(SDC_AIS) constraints/clocks.sdc constraints/ports.sdc

NETLIST   := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
PLACED    := $(BUILD)/place/$(DESIGN).odb
PICTURE   ?= runs/$(DESIGN)_place.png

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR TECH_LEF CELL_LEF ROUTE_CELL_LEF CELL_LIB SRAM_LIB SRAM_LEF RC_RULES_DIR CUT_LEF

.PHONY: all synth floorplan place check-floorplan picture power-breakdown power-savings versions clean FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------- content stamps
# A stage is redone when the content of its inputs changes, not their dates:
# its stamp holds their digests and is rewritten only when these differ.
stamp = $(BUILD)/$(1)/inputs.sha256

define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# ---------------------------------------------------------------- run-time kit copies
# The SRAM view limits its address and mask pins to 0.04 ns, where their
# tables end, which no cell can meet at the slow corner, and leaves its
# other inputs to a library default that the timer does not apply to
# inputs. The copy that the layout stages and sign-off read holds every
# input to 0.5 ns, the view's default. Its LEF gets a gate area on every
# input pin so that antenna repair sees the long wires into it.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' \
	    -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@
	@test $$(grep -c 'max_transition : 0.5 ;' $@) -eq $$(grep -c 'direction *: *input' $<) \
	  || { echo "$@: not every input is held to 0.5 ns"; rm -f $@; exit 1; }

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
	    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The layout stages read a cell LEF in which the contacts that a few cells
# draw but their LEF leaves out stand as obstructions, so that the router
# keeps its own contacts clear of them. The GDS and sign-off read the kit's.
$(ROUTE_CELL_LEF): $(CELL_LEF) $(CELL_GDS) scripts/cell_lef_cuts.py
	@mkdir -p $(@D)
	$(KIT_PYTHON) scripts/cell_lef_cuts.py --lef $(CELL_LEF) --gds $(CELL_GDS) --out $@

# ---------------------------------------------------------------- netlist names
# A tool is kept from reading a netlist in which a module gives a net and
# an instance the same name, since the simulator and the equivalence
# checker accepted one in run s6.
# $(call netlist_names,NETLIST...)
netlist_names = $(PYTHON) scripts/netlist_names.py $(1)

# ---------------------------------------------------------------- synthesis
$(BUILD)/synth/rtl.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; files = json.load(open("design.json"))["files"]; \
	  sys.exit("design.json lists no RTL files") if not files else print("\n".join(files))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call stamp,synth): FORCE $(RTL_LIST) $(SRAM_LIB) $(SRAM_LEF)
	$(call write_stamp,$$(cat $(RTL_LIST)) $(RTL_LIST) tools/synth.tcl $(SDC_ALL) $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF))

$(NETLIST): $(call stamp,synth)
	$(call synthesize,$(RTL_LIST),$(SDC_AIS),$(BUILD)/synth)
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

synth: $(NETLIST)

# ---------------------------------------------------------------- floorplan
FLOORPLAN_INPUTS := $(NETLIST) flow/common.tcl flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                    flow/pdn.tcl flow/pin_order.txt $(SDC_ALL) $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF) \
                    $(ROUTE_CELL_LEF)

$(call stamp,floorplan): FORCE $(NETLIST) $(SRAM_LEF) $(ROUTE_CELL_LEF)
	$(call write_stamp,$(FLOORPLAN_INPUTS))

$(FLOORPLAN): export STAGE_DIR = $(BUILD)/floorplan
$(FLOORPLAN): export NETLIST_FILE = $(NETLIST)
$(FLOORPLAN): export SDC_FILE = $(SDC_AIS)
$(FLOORPLAN): $(call stamp,floorplan)
	$(call netlist_names,$(NETLIST))
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

floorplan: $(FLOORPLAN)

# ---------------------------------------------------------------- placement
PLACE_INPUTS := $(FLOORPLAN) flow/common.tcl flow/settings.tcl flow/clock_taps.tcl flow/clusters.tcl flow/reset_tree.tcl \
                flow/spares.tcl flow/place.tcl flow/scan_stitch.tcl \
                $(SDC_ALL)

$(call stamp,place): FORCE $(FLOORPLAN)
	$(call write_stamp,$(PLACE_INPUTS))

$(PLACED): export STAGE_DIR = $(BUILD)/place
$(PLACED): export INPUT_DB = $(FLOORPLAN)
$(PLACED): export SDC_FILE = $(SDC_AIS)
$(PLACED): $(call stamp,place)
	$(call layout,flow/place.tcl,$(BUILD)/place/place.log)

# Timing of each mode is read in a session of its own.
$(BUILD)/place/timing_%.rpt: export STAGE_DIR = $(BUILD)/place
$(BUILD)/place/timing_%.rpt: export INPUT_DB = $(PLACED)
$(BUILD)/place/timing_%.rpt: export REGIONS = $(BUILD)/floorplan/regions.txt
$(BUILD)/place/timing_%.rpt: $(PLACED) flow/report.tcl
	SDC_FILE=$(if $(filter ais,$*),$(SDC_AIS),$(SDC_VDE)) MODE=$* \
	  $(call layout,flow/report.tcl,$(BUILD)/place/report_$*.log)

place: $(PLACED) $(BUILD)/place/timing_ais.rpt $(BUILD)/place/timing_vde.rpt

# ---------------------------------------------------------------- checks and pictures
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def \
  --regions $(BUILD)/floorplan/regions.txt --settings flow/settings.tcl \
  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --sources $(BUILD)/floorplan/power_sources.toml

check-floorplan: $(PLACED) $(SRAM_LEF) scripts/check_floorplan.py flow/pin_order.txt
	$(FLOORPLAN_CHECK) --pin-order flow/pin_order.txt

picture: $(PICTURE)

$(PICTURE): $(PLACED) scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/place/$(DESIGN).def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

# ---------------------------------------------------------------- power analysis
# POWER_RUN is the output folder of a sign-off run whose power group ran on
# the layout that POWER_NETLIST comes from.
POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v

power-breakdown:
	@test -n "$(POWER_RUN)" || { echo "power-breakdown: POWER_RUN names no sign-off output"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv \
	  --report $(POWER_RUN)/report.json --netlist $(POWER_NETLIST)

power-savings: power-activity
	@test -n "$(POWER_RUN)" || { echo "power-savings: POWER_RUN names no sign-off output"; exit 1; }
	$(PYTHON) scripts/power_savings.py --instances $(POWER_RUN)/power/instances.tsv \
	  --netlist $(POWER_NETLIST) --activity $(POWER_DIR)/workload.log \
	  --annotated $(POWER_RUN)/activity/activity.tcl

# ---------------------------------------------------------------- hand-off views
include views.mk

# ---------------------------------------------------------------- housekeeping
versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)

FORCE:
