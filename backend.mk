# ============================================================================
# backend.mk : clock tree, routing, ECO and final layout of illampu_bf
# ============================================================================

# The Makefile may read this file before its own definitions, so values
# are expanded late and prerequisites a second time.
.SECONDEXPANSION:

CTS_DB     = $(BUILD)/cts/$(DESIGN).odb
ROUTED     = $(BUILD)/route/$(DESIGN).odb
ECO_DB     = $(BUILD)/eco/$(DESIGN).odb
FINAL_DB   = $(BUILD)/final/$(DESIGN).odb
FINAL_DEF  = $(BUILD)/final/$(DESIGN).def
FINAL_GDS  = $(BUILD)/final/$(DESIGN).gds
ROUTE_PICTURE ?= runs/$(DESIGN)_route.png
CLOCK_PICTURE ?= runs/$(DESIGN)_clock.png

CELL_GDS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS   = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
LAYER_TECH = $(PLATFORM_DIR)/sky130hd.lyt
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

CLOCK_MODES   = ais vde
CLOCK_CORNERS = ss tt ff

.PHONY: cts route eco final gds clock-report clock-report-cts route-picture clock-picture backend

backend: gds clock-report route-picture clock-picture

# ---------------------------------------------------------------- clock tree
CTS_INPUTS = $(PLACED) flow/common.tcl flow/settings.tcl flow/corners.tcl flow/clock_taps.tcl flow/clusters.tcl \
              flow/cts.tcl $(SDC_ALL) \
              $(CELL_LIB) $(SRAM_LIB)

$(BUILD)/cts/inputs.sha256: FORCE $$(PLACED)
	$(call write_stamp,$(CTS_INPUTS))

$(CTS_DB): export STAGE_DIR = $(BUILD)/cts
$(CTS_DB): export INPUT_DB = $(PLACED)
$(CTS_DB): export SDC_FILE = $(SDC_AIS)
$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call layout,flow/cts.tcl,$(BUILD)/cts/cts.log)

cts: $(CTS_DB)

# ---------------------------------------------------------------- routing
ROUTE_INPUTS = $(CTS_DB) flow/common.tcl flow/settings.tcl flow/corners.tcl flow/route.tcl $(SDC_ALL)

$(BUILD)/route/inputs.sha256: FORCE $$(CTS_DB)
	$(call write_stamp,$(ROUTE_INPUTS))

$(ROUTED): export STAGE_DIR = $(BUILD)/route
$(ROUTED): export INPUT_DB = $(CTS_DB)
$(ROUTED): export SDC_FILE = $(SDC_AIS)
$(ROUTED): $(BUILD)/route/inputs.sha256
	$(call layout,flow/route.tcl,$(BUILD)/route/route.log)

route: $(ROUTED)

# ---------------------------------------------------------------- ECO
ECO_INPUTS = $(ROUTED) flow/common.tcl flow/settings.tcl flow/corners.tcl flow/clock_taps.tcl flow/eco.tcl $(SDC_ALL) \
             $(RC_RULES) $(CUT_LEF)

$(BUILD)/eco/inputs.sha256: FORCE $$(ROUTED)
	$(call write_stamp,$(ECO_INPUTS))

$(ECO_DB): export STAGE_DIR = $(BUILD)/eco
$(ECO_DB): export INPUT_DB = $(ROUTED)
$(ECO_DB): export SDC_FILE = $(SDC_AIS)
$(ECO_DB): $(BUILD)/eco/inputs.sha256
	$(call layout,flow/eco.tcl,$(BUILD)/eco/eco.log)

eco: $(ECO_DB)

# ---------------------------------------------------------------- final layout
FINAL_INPUTS = $(ECO_DB) flow/common.tcl flow/settings.tcl flow/finish.tcl scripts/metal_holes.py

$(BUILD)/final/inputs.sha256: FORCE $$(ECO_DB)
	$(call write_stamp,$(FINAL_INPUTS))

# Holes in the routed metal below the kit's minimum area, with their nets
HOLES_FILE = $(BUILD)/final/metal_holes.txt

$(FINAL_DB): export STAGE_DIR = $(BUILD)/final
$(FINAL_DB): export INPUT_DB = $(ECO_DB)
$(FINAL_DB): export HOLES_FILE = $(abspath $(BUILD)/final/metal_holes.txt)
$(FINAL_DB): $(BUILD)/final/inputs.sha256
	$(GDS_PYTHON) scripts/metal_holes.py --def $(BUILD)/eco/$(DESIGN).def \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) --out $(HOLES_FILE) > $(BUILD)/final/metal_holes.log 2>&1 \
	  || { cat $(BUILD)/final/metal_holes.log; exit 1; }
	@grep '^metal_holes: ' $(BUILD)/final/metal_holes.log | tail -n 1
	$(call layout,flow/finish.tcl,$(BUILD)/final/finish.log)

final: $(FINAL_DB)

$(FINAL_DEF): $$(FINAL_DB)

# The cell views are read from the kit, never from the repository.
# The DEF is written beside the database, so the GDS follows the database:
# make does not look at the DEF's date again once the finish stage runs.
$(FINAL_GDS): $$(FINAL_DB) $$(FINAL_DEF) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --lyt $(LAYER_TECH) \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --top $(DESIGN) --out $@ > $(BUILD)/final/gds.log 2>&1

gds: $(FINAL_GDS)

# ---------------------------------------------------------------- clock reports
# $(call clock_rule,STAGE,DATABASE,PARASITICS,MODE,CORNER)
define clock_rule
$(BUILD)/$(1)/clock_$(4)_$(5).rpt: $(2) scripts/clock_report.tcl flow/common.tcl $(RC_RULES) $(CUT_LEF)
	@mkdir -p $$(@D)
	MODE=$(4) CORNER=$(5) INPUT_DB=$(2) PARASITICS=$(3) REPORT_FILE=$$@ \
	  SDC_FILE=$$(if $$(filter ais,$(4)),$$(SDC_AIS),$$(SDC_VDE)) \
	  $$(call layout,scripts/clock_report.tcl,$(BUILD)/$(1)/clock_$(4)_$(5).log)
endef

$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS), \
  $(eval $(call clock_rule,cts,$(CTS_DB),placement,$(mode),$(corner))) \
  $(eval $(call clock_rule,final,$(FINAL_DB),extracted,$(mode),$(corner)))))

clock-report-cts: $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(BUILD)/cts/clock_$(mode)_$(corner).rpt))
	@cat $^

clock-report: $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(BUILD)/final/clock_$(mode)_$(corner).rpt))
	@cat $^

# ---------------------------------------------------------------- pictures
route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $$(FINAL_DB) $$(FINAL_DEF) scripts/route_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ \
	  $(OPENROAD) -no_splash -exit scripts/route_picture.tcl > $(BUILD)/final/picture.log 2>&1

clock-picture: $(CLOCK_PICTURE)

$(CLOCK_PICTURE): $$(FINAL_DB) $$(FINAL_DEF) scripts/clock_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ \
	  $(OPENROAD) -no_splash -exit scripts/clock_picture.tcl > $(BUILD)/final/clock_picture.log 2>&1
