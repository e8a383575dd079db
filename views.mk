# ============================================================================
# views.mk : hand-off views of the final layout
# ============================================================================

VIEWS_DIR     = $(BUILD)/views
VIEWS_LOG     = $(VIEWS_DIR)/log
MODEL_DIR     = $(VIEWS_DIR)/model
CELL_LIB_DIR  = $(dir $(CELL_LIB))

# ---------------------------------------------------------------- corners
# Each timing corner is read with the RC corner that sign-off pairs with it.
lib_ss = sky130_fd_sc_hd__ss_100C_1v60.lib
lib_tt = sky130_fd_sc_hd__tt_025C_1v80.lib
lib_ff = sky130_fd_sc_hd__ff_n40C_1v95.lib
rc_ss  = max
rc_tt  = nom
rc_ff  = min

RC_CORNERS    = min nom max
VIEW_MODES    = ais vde shift
MODEL_CORNERS = ais:ss ais:tt ais:ff vde:ss vde:tt vde:ff shift:ss

VIEW_COPIES   = $(addprefix $(VIEWS_DIR)/$(DESIGN),.odb .def .gds _scan_chains.txt)
VIEW_SPEF     = $(foreach rc,$(RC_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(rc).spef)
VIEW_SDC      = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_LIBS     = $(foreach pair,$(MODEL_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(subst :,_,$(pair)).lib)
VIEW_LAYOUT   = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v

.PHONY: views

views: $(VIEW_COPIES) $(VIEW_LAYOUT) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBS)
	@ls -l $^

# ---------------------------------------------------------------- layout
$(VIEWS_DIR)/$(DESIGN).odb: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).def: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The chains as the placement stitched them, in shift order.
$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt: $(PLACED)
	@mkdir -p $(@D)
	cp $(BUILD)/place/scan_chains.txt $@

# ---------------------------------------------------------------- abstract and netlists
$(VIEW_LAYOUT) &: $(FINAL_DB) flow/common.tcl flow/settings.tcl flow/views_layout.tcl
	@mkdir -p $(VIEWS_LOG)
	INPUT_DB=$(FINAL_DB) LEF_FILE=$(VIEWS_DIR)/$(DESIGN).lef NETLIST_FILE=$(VIEWS_DIR)/$(DESIGN).v \
	  PHYSICAL_NETLIST_FILE=$(VIEWS_DIR)/$(DESIGN)_physical.v \
	  $(call layout,flow/views_layout.tcl,$(VIEWS_LOG)/layout.log)

# ---------------------------------------------------------------- parasitics
# The PDK's rules for each RC corner, as sign-off extracts them.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_DB) $(RC_RULES_DIR)/rules.openrcx.sky130A.%.calibre $(CUT_LEF) \
                               flow/views_parasitics.tcl
	@mkdir -p $(VIEWS_LOG)
	INPUT_DB=$(FINAL_DB) RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$*.calibre CUT_LEF=$(CUT_LEF) SPEF_FILE=$@ \
	  $(call layout,flow/views_parasitics.tcl,$(VIEWS_LOG)/parasitics_$*.log)

# ---------------------------------------------------------------- constraints
# Each mode is written at the slow corner, with its budgets against the
# arrivals of the final tree.
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/clocks.sdc constraints/ports.sdc \
                              $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN)_max.spef flow/views_constraints.tcl
	@mkdir -p $(VIEWS_LOG)
	MODE=$* INPUT_DB=$(FINAL_DB) SDC_FILE=$< SDC_OUT=$@ SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_max.spef \
	  CORNER_CELL_LIB=$(CELL_LIB_DIR)$(lib_ss) \
	  $(call layout,flow/views_constraints.tcl,$(VIEWS_LOG)/constraints_$*.log)
	@if grep -nE '^ *source|/(opt|work|var|home|tmp|usr)/|\.(tcl|lib|lef|spef)\b' $@; then \
	  echo "views: $@ reads or names a file"; rm -f $@; exit 1; fi

# The models are written without the driving cells, which would count
# into every arc.
$(MODEL_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@if grep -q set_driving_cell $@; then echo "views: driving cell left in $@"; rm -f $@; exit 1; fi

# ---------------------------------------------------------------- timing models
# $(call model_rule,MODE,CORNER)
define model_rule
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(MODEL_DIR)/$(DESIGN)_$(1).sdc $(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef \
                                      $(FINAL_DB) flow/views_timing.tcl
	@mkdir -p $(VIEWS_LOG)
	MODE=$(1) CORNER=$(2) INPUT_DB=$(FINAL_DB) SDC_FILE=$(MODEL_DIR)/$(DESIGN)_$(1).sdc \
	  SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef CORNER_CELL_LIB=$(CELL_LIB_DIR)$(lib_$(2)) LIB_FILE=$$@ \
	  $$(call layout,flow/views_timing.tcl,$(VIEWS_LOG)/timing_$(1)_$(2).log)
endef

$(foreach pair,$(MODEL_CORNERS),$(eval $(call model_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
