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

# The parasitics and the stand-alone constraints are written by the open
# timer from the final DEF, as sign-off reads the layout.
# $(call open_layout,SCRIPT,LOG)
open_layout = $(OPENROAD) -no_init -no_splash -threads 4 -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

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

# Every reading of the physical netlist by sta waits for the name check of
# both netlists.
VIEW_NAMES = $(VIEWS_DIR)/netlist_names.txt

$(VIEW_NAMES): $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v
	@$(call netlist_names,$^) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# ---------------------------------------------------------------- parasitics
# The PDK's rules for each RC corner, as sign-off extracts them, from the
# final DEF.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_DEF) $(RC_RULES_DIR)/rules.openrcx.sky130A.%.calibre $(CUT_LEF) \
                               flow/views_parasitics.tcl
	@mkdir -p $(VIEWS_LOG)
	DEF_FILE=$(FINAL_DEF) RC_CORNER=$* RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$*.calibre \
	  CUT_LEF=$(CUT_LEF) SPEF_FILE=$@ \
	  $(call open_layout,flow/views_parasitics.tcl,$(VIEWS_LOG)/parasitics_$*.log)

# ---------------------------------------------------------------- constraints
# Each mode is written with ss, tt and ff loaded, with its budgets against
# the arrivals of the final tree.
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/clocks.sdc constraints/ports.sdc \
                              $(FINAL_DEF) $(VIEW_SPEF) flow/views_constraints.tcl
	@mkdir -p $(VIEWS_LOG)
	MODE=$* DEF_FILE=$(FINAL_DEF) SDC_FILE=$< SDC_OUT=$@ \
	  CELL_LIB_ss=$(CELL_LIB_DIR)$(lib_ss) CELL_LIB_tt=$(CELL_LIB_DIR)$(lib_tt) CELL_LIB_ff=$(CELL_LIB_DIR)$(lib_ff) \
	  SPEF_ss=$(VIEWS_DIR)/$(DESIGN)_$(rc_ss).spef SPEF_tt=$(VIEWS_DIR)/$(DESIGN)_$(rc_tt).spef \
	  SPEF_ff=$(VIEWS_DIR)/$(DESIGN)_$(rc_ff).spef \
	  $(call open_layout,flow/views_constraints.tcl,$(VIEWS_LOG)/constraints_$*.log)
	@grep "^reference " $(VIEWS_LOG)/constraints_$*.log
	@if grep -nE '^ *source|/(opt|work|var|home|tmp|usr)/|\.(tcl|lib|lef|spef)\b' $@; then \
	  echo "views: $@ reads or names a file"; rm -f $@; exit 1; fi

# The models are written without the driving cells, which would count
# into every arc, and the functional models without the scan ports.
$(MODEL_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.sdc scripts/model_constraints.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_constraints.py --mode $* --sdc $< --out $@

# ---------------------------------------------------------------- timing models
# $(call model_rule,MODE,CORNER)
define model_rule
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(MODEL_DIR)/$(DESIGN)_$(1).sdc $(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef \
                                      $(FINAL_DB) flow/views_timing.tcl $(MODEL_TIMER_SETTINGS) \
                                      scripts/model_tree_path.py
	@mkdir -p $(VIEWS_LOG)
	MODE=$(1) CORNER=$(2) INPUT_DB=$(FINAL_DB) SDC_FILE=$(MODEL_DIR)/$(DESIGN)_$(1).sdc \
	  TIMER_SETTINGS=$(MODEL_TIMER_SETTINGS) \
	  SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef CORNER_CELL_LIB=$(CELL_LIB_DIR)$(lib_$(2)) \
	  LIB_FILE=$(MODEL_DIR)/$(DESIGN)_$(1)_$(2).written.lib PORT_ARRIVALS=$(MODEL_DIR)/$(DESIGN)_$(1)_$(2).ports.tsv \
	  $$(call layout,flow/views_timing.tcl,$(VIEWS_LOG)/timing_$(1)_$(2).log)
	$(PYTHON) scripts/model_tree_path.py --lib $(MODEL_DIR)/$(DESIGN)_$(1)_$(2).written.lib \
	  --arrivals $(MODEL_DIR)/$(DESIGN)_$(1)_$(2).ports.tsv --out $$@ > $(VIEWS_LOG)/tree_path_$(1)_$(2).log
endef

$(foreach pair,$(MODEL_CORNERS),$(eval $(call model_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# ---------------------------------------------------------------- model against netlist
# A top over every model is timed against the final netlist and its SPEF
# under the same clocks and port budgets. The model is read with the top's
# 5 % derate and without it.
COMPARE_DIR     = $(VIEWS_DIR)/compare
COMPARE_PAIRS   = ais:ss ais:tt ais:ff vde:ss vde:tt vde:ff shift:ss
COMPARE_FILES   = $(foreach pair,$(COMPARE_PAIRS),$(COMPARE_DIR)/$(subst :,_,$(pair)).done)
COMPARE_SCRIPTS = scripts/views_compare.tcl scripts/views_compare.py

# $(call compare_session,KIND,MODE,CORNER,DERATE,MODEL_LIB,OUT_DIR)
compare_session = KIND=$(1) MODE=$(2) CORNER=$(3) DERATE=$(4) MODEL_LIB=$(5) OUT_DIR=$(6) \
  NETLIST=$(VIEWS_DIR)/$(DESIGN)_physical.v SPEF=$(VIEWS_DIR)/$(DESIGN)_$(rc_$(3)).spef \
  VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$(2).sdc CELL_LIB=$(CELL_LIB_DIR)$(lib_$(3)) SRAM_LIB=$(SRAM_LIB) \
  sta -no_init -no_splash -threads 4 -exit scripts/views_compare.tcl > $(6)/$(1)_$(2)_$(3)_d$(4).log 2>&1

.PHONY: views-compare views-compare-fault

views-compare: $(COMPARE_FILES)
	$(PYTHON) scripts/views_compare.py --dir $(COMPARE_DIR) --pairs $(COMPARE_PAIRS) --out $(COMPARE_DIR)/compare.txt

# $(call compare_rule,MODE,CORNER)
define compare_rule
$(COMPARE_DIR)/$(1)_$(2).done: $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib $(VIEWS_DIR)/$(DESIGN)_$(1).sdc \
                               $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef $(COMPARE_SCRIPTS) \
                               $(VIEW_NAMES)
	@mkdir -p $(COMPARE_DIR)
	@rm -f $$@
	$$(call compare_session,netlist,$(1),$(2),1,,$(COMPARE_DIR))
	$$(call compare_session,model,$(1),$(2),1,$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib,$(COMPARE_DIR))
	$$(call compare_session,model,$(1),$(2),0,$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib,$(COMPARE_DIR))
	@touch $$@
endef

$(foreach pair,$(COMPARE_PAIRS),$(eval $(call compare_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# The ais ss netlist reading must fail the comparison against the ff
# model, and against an ss model that times scan_in[0] as dmd_ready.
views-compare-fault: $(COMPARE_DIR)/ais_ss.done scripts/readback_spoil.py
	@rm -rf $(COMPARE_DIR)/fault $(COMPARE_DIR)/fault_scan && mkdir -p $(COMPARE_DIR)/fault $(COMPARE_DIR)/fault_scan
	cp $(COMPARE_DIR)/slack_netlist_ais_ss_d1.tsv $(COMPARE_DIR)/registers_ais_ss_d1.tsv \
	  $(COMPARE_DIR)/reference_ais_ss.tsv $(COMPARE_DIR)/fault/
	$(call compare_session,model,ais,ss,1,$(VIEWS_DIR)/$(DESIGN)_ais_ff.lib,$(COMPARE_DIR)/fault)
	$(call compare_session,model,ais,ss,0,$(VIEWS_DIR)/$(DESIGN)_ais_ff.lib,$(COMPARE_DIR)/fault)
	@if $(PYTHON) scripts/views_compare.py --dir $(COMPARE_DIR)/fault --pairs ais:ss \
	    --out $(COMPARE_DIR)/fault/compare.txt > $(COMPARE_DIR)/fault/compare.log 2>&1; then \
	  echo "views-compare-fault: the ff model passed against the ss netlist"; exit 1; fi
	@tail -1 $(COMPARE_DIR)/fault/compare.log
	@grep -q "VIEWS COMPARE FAIL" $(COMPARE_DIR)/fault/compare.log
	cp $(COMPARE_DIR)/slack_netlist_ais_ss_d1.tsv $(COMPARE_DIR)/registers_ais_ss_d1.tsv \
	  $(COMPARE_DIR)/reference_ais_ss.tsv $(COMPARE_DIR)/fault_scan/
	$(PYTHON) scripts/readback_spoil.py lib-arcs $(VIEWS_DIR)/$(DESIGN)_ais_ss.lib \
	  $(COMPARE_DIR)/fault_scan/scan_arc.lib 'scan_in[0]' dmd_ready
	$(call compare_session,model,ais,ss,1,$(COMPARE_DIR)/fault_scan/scan_arc.lib,$(COMPARE_DIR)/fault_scan)
	$(call compare_session,model,ais,ss,0,$(COMPARE_DIR)/fault_scan/scan_arc.lib,$(COMPARE_DIR)/fault_scan)
	@if $(PYTHON) scripts/views_compare.py --dir $(COMPARE_DIR)/fault_scan --pairs ais:ss \
	    --out $(COMPARE_DIR)/fault_scan/compare.txt > $(COMPARE_DIR)/fault_scan/compare.log 2>&1; then \
	  echo "views-compare-fault: a scan arc in the functional model passed"; exit 1; fi
	@grep "scan_in .*MISS (a scan path through the functional model)" $(COMPARE_DIR)/fault_scan/compare.log

# ---------------------------------------------------------------- hand-off against sign-off
# Each port group's worst path, read as the sign-off session reads the
# layout and as a stand-alone timer reads the hand-off views, at one
# corner per session. A report for the record, and no check.
PATHS_DIR   = $(VIEWS_DIR)/paths
PATHS_PAIRS = ais:ss ais:ff vde:ss vde:ff shift:ss shift:ff

# $(call paths_session,KIND,MODE,CORNER,SDC,TOOL)
paths_session = KIND=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) CELL_LIB=$(CELL_LIB_DIR)$(lib_$(3)) \
  SPEF=$(VIEWS_DIR)/$(DESIGN)_$(rc_$(3)).spef DEF_FILE=$(FINAL_DEF) NETLIST=$(VIEWS_DIR)/$(DESIGN)_physical.v \
  OUT_FILE=$(PATHS_DIR)/$(1)_$(2)_$(3).tsv \
  $(5) -no_init -no_splash -threads 4 -exit scripts/views_paths.tcl > $(PATHS_DIR)/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -n 20 $(PATHS_DIR)/$(1)_$(2)_$(3).log; exit 1; }

PATHS_FILES = $(foreach pair,$(PATHS_PAIRS),$(PATHS_DIR)/$(subst :,_,$(pair)).done)

.PHONY: views-paths

views-paths: $(PATHS_FILES) scripts/views_paths.py
	$(PYTHON) scripts/views_paths.py --dir $(PATHS_DIR) --pairs $(PATHS_PAIRS) --out $(PATHS_DIR)/paths.txt

# $(call paths_rule,MODE,CORNER)
define paths_rule
$(PATHS_DIR)/$(1)_$(2).done: $(VIEWS_DIR)/$(DESIGN)_$(1).sdc $(VIEWS_DIR)/$(DESIGN)_physical.v \
                             $(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef $(FINAL_DEF) scripts/views_paths.tcl $(VIEW_NAMES)
	@mkdir -p $(PATHS_DIR)
	@rm -f $$@
	@$$(call paths_session,signoff,$(1),$(2),constraints/$(1).sdc,$$(OPENROAD))
	@$$(call paths_session,handoff,$(1),$(2),$(VIEWS_DIR)/$(DESIGN)_$(1).sdc,$$(STA))
	@touch $$@
endef

$(foreach pair,$(PATHS_PAIRS),$(eval $(call paths_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# ---------------------------------------------------------------- read-back
# Each view is read once by the open tool that consumes it. The database
# copy is written in a schema that openroad does not read, so it is held
# to the final database by its bytes only. The ais reading at tt is the
# one that reads the nom SPEF.
READBACK_DIR     = $(VIEWS_DIR)/readback
READBACK_FAULT   = $(READBACK_DIR)/fault
READBACK_TIMING  = ais:ss ais:ff vde:ss vde:ff shift:ss shift:ff ais:tt
READBACK_MODELS  = $(subst :,_,$(MODEL_CORNERS))
READBACK_VIEWS   = $(VIEW_COPIES) $(VIEW_LAYOUT) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBS)
FINAL_NETLIST    = $(BUILD)/final/$(DESIGN).v
STA             ?= sta

READBACK_TIMING_FILES = $(foreach pair,$(READBACK_TIMING),$(READBACK_DIR)/timing_$(subst :,_,$(pair)).txt)
READBACK_MODEL_FILES  = $(foreach model,$(READBACK_MODELS),$(READBACK_DIR)/model_$(model).txt)

# $(call readback_log,COMMAND,LOG)
readback_log = $(1) > $(2) 2>&1 || { tail -n 15 $(2); echo "views-readback: failed, see $(2)"; exit 1; }

# $(call readback_layout,SOURCE,INPUT,OUT_FILE)
readback_layout = SOURCE=$(1) INPUT=$(2) OUT_FILE=$(3) \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/readback_abstract.tcl

# $(call readback_sta,MODE,CORNER,SDC,OUT_FILE)
readback_sta = MODE=$(1) CORNER=$(2) NETLIST=$(VIEWS_DIR)/$(DESIGN)_physical.v \
  CELL_LIB=$(CELL_LIB_DIR)$(lib_$(2)) SRAM_LIB=$(SRAM_LIB) SDC=$(3) \
  SPEF=$(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef OUT_FILE=$(4) \
  $(STA) -no_init -no_splash -threads 4 -exit scripts/readback_timing.tcl

# $(call readback_model,MODEL_LIB,PINS_FILE,OUT_DIR,OUT_FILE)
readback_model = MODEL_LIB=$(1) PINS_FILE=$(2) OUT_DIR=$(3) OUT_FILE=$(4) \
  $(STA) -no_init -no_splash -threads 4 -exit scripts/readback_model.tcl

readback_abstract = $(PYTHON) scripts/readback_views.py abstract --lef $(1) --layout $(2) --out $(3)

readback_gds = $(KIT_PYTHON) scripts/readback_gds.py --gds $(1) --reference $(FINAL_GDS) \
  --layout $(READBACK_DIR)/layout.txt --top $(DESIGN) --out $(2)

readback_netlists = $(PYTHON) scripts/readback_views.py netlists --logical $(VIEWS_DIR)/$(DESIGN).v \
  --final $(FINAL_NETLIST) --physical $(1) --layout $(READBACK_DIR)/layout.txt \
  --chains $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt --def $(VIEWS_DIR)/$(DESIGN).def --out $(2)

.PHONY: views-readback views-readback-fault

views-readback: $(READBACK_DIR)/summary.txt

$(READBACK_DIR)/summary.txt: $(READBACK_DIR)/abstract.txt $(READBACK_TIMING_FILES) $(READBACK_MODEL_FILES) \
                             $(READBACK_DIR)/gds.txt $(READBACK_DIR)/netlists.txt $(READBACK_VIEWS) \
                             scripts/readback_views.py
	$(PYTHON) scripts/readback_views.py summary --dir $(READBACK_DIR) --out $@ \
	  --timing $(subst :,_,$(READBACK_TIMING)) --models $(READBACK_MODELS) --views $(READBACK_VIEWS) \
	  --copy $(VIEWS_DIR)/$(DESIGN).def=$(FINAL_DEF) $(VIEWS_DIR)/$(DESIGN).odb=$(FINAL_DB) \
	         $(VIEWS_DIR)/$(DESIGN).gds=$(FINAL_GDS)

# ---------------------------------------------------------------- abstract and layout
$(READBACK_DIR)/abstract_lef.txt: $(VIEWS_DIR)/$(DESIGN).lef $(SRAM_LEF) scripts/readback_abstract.tcl
	@mkdir -p $(@D)
	@$(call readback_log,$(call readback_layout,lef,$<,$@),$(@D)/abstract_lef.log)

$(READBACK_DIR)/layout.txt: $(VIEWS_DIR)/$(DESIGN).def $(SRAM_LEF) scripts/readback_abstract.tcl
	@mkdir -p $(@D)
	@$(call readback_log,$(call readback_layout,def,$<,$@),$(@D)/layout.log)

$(READBACK_DIR)/abstract.txt: $(READBACK_DIR)/abstract_lef.txt $(READBACK_DIR)/layout.txt scripts/readback_views.py
	$(call readback_abstract,$(READBACK_DIR)/abstract_lef.txt,$(READBACK_DIR)/layout.txt,$@)

# ---------------------------------------------------------------- constraints, netlist and parasitics
# $(call readback_timing_rule,MODE,CORNER)
define readback_timing_rule
$(READBACK_DIR)/timing_$(1)_$(2).txt: $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEWS_DIR)/$(DESIGN)_$(1).sdc \
                                      $(VIEWS_DIR)/$(DESIGN)_$(rc_$(2)).spef $(SRAM_LIB) scripts/readback_timing.tcl \
                                      $(VIEW_NAMES)
	@mkdir -p $$(@D)
	@$$(call readback_log,$$(call readback_sta,$(1),$(2),$(VIEWS_DIR)/$(DESIGN)_$(1).sdc,$$@),$$(@D)/timing_$(1)_$(2).log)
	@tail -n 1 $$(@D)/timing_$(1)_$(2).log
endef

$(foreach pair,$(READBACK_TIMING),$(eval $(call readback_timing_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# ---------------------------------------------------------------- timing models
$(READBACK_DIR)/model_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(READBACK_DIR)/abstract_lef.txt scripts/readback_model.tcl
	@mkdir -p $(@D)
	@$(call readback_log,$(call readback_model,$<,$(READBACK_DIR)/abstract_lef.txt,$(@D),$@),$(@D)/model_$*.log)
	@tail -n 1 $(@D)/model_$*.log

# ---------------------------------------------------------------- GDS and netlists
$(READBACK_DIR)/gds.txt: $(VIEWS_DIR)/$(DESIGN).gds $(FINAL_GDS) $(READBACK_DIR)/layout.txt scripts/readback_gds.py
	$(call readback_gds,$<,$@)

$(FINAL_NETLIST): $(FINAL_DB)

$(READBACK_DIR)/netlists.txt: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v $(FINAL_NETLIST) \
                              $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt $(VIEWS_DIR)/$(DESIGN).def \
                              $(READBACK_DIR)/layout.txt scripts/readback_views.py
	$(call readback_netlists,$(VIEWS_DIR)/$(DESIGN)_physical.v,$@)

# ---------------------------------------------------------------- spoiled views
# Every spoiled copy must make its read-back fail with the expected
# message; a pass, or a failure for another reason, fails the target.
readback_spoil = $(PYTHON) scripts/readback_spoil.py

# $(call readback_expect_fail,CASE,COMMAND,MESSAGE)
define readback_expect_fail
	@if ( $(2) ) > $(READBACK_FAULT)/$(1).log 2>&1; then \
	  echo "views-readback-fault: $(1) passed the read-back"; exit 1; fi
	@grep -q "$(3)" $(READBACK_FAULT)/$(1).log || { tail -n 15 $(READBACK_FAULT)/$(1).log; \
	  echo "views-readback-fault: $(1) failed without \"$(3)\""; exit 1; }
	@echo "$(1): $$(grep -m 1 "$(3)" $(READBACK_FAULT)/$(1).log)"
endef

fault_pin_moved = $(call readback_layout,lef,$(READBACK_FAULT)/pin_moved.lef,$(READBACK_FAULT)/pin_moved.txt) \
  && $(call readback_abstract,$(READBACK_FAULT)/pin_moved.txt,$(READBACK_DIR)/layout.txt,$(READBACK_FAULT)/pin_moved_abstract.txt)
fault_pin_deleted = $(call readback_layout,lef,$(READBACK_FAULT)/pin_deleted.lef,$(READBACK_FAULT)/pin_deleted.txt) \
  && $(call readback_abstract,$(READBACK_FAULT)/pin_deleted.txt,$(READBACK_DIR)/layout.txt,$(READBACK_FAULT)/pin_deleted_abstract.txt)
fault_pin_deleted_model = \
  $(call readback_model,$(VIEWS_DIR)/$(DESIGN)_ais_ss.lib,$(READBACK_FAULT)/pin_deleted.txt,$(READBACK_FAULT),$(READBACK_FAULT)/pin_deleted_model.txt)
fault_model_pin_deleted = \
  $(call readback_model,$(READBACK_FAULT)/pin_deleted.lib,$(READBACK_DIR)/abstract_lef.txt,$(READBACK_FAULT),$(READBACK_FAULT)/model_pin_deleted.txt)
fault_top_renamed = $(call readback_gds,$(READBACK_FAULT)/top_renamed.gds,$(READBACK_FAULT)/top_renamed.txt)
fault_cell_deleted = $(call readback_netlists,$(READBACK_FAULT)/cell_deleted.v,$(READBACK_FAULT)/cell_deleted.txt)
fault_short_period = $(call readback_sta,ais,ss,$(READBACK_FAULT)/short_period.sdc,$(READBACK_FAULT)/short_period.txt)

views-readback-fault: $(READBACK_DIR)/abstract_lef.txt $(READBACK_DIR)/layout.txt $(READBACK_VIEWS) $(VIEW_NAMES) \
                      scripts/readback_spoil.py scripts/readback_views.py scripts/readback_gds.py
	@rm -rf $(READBACK_FAULT) && mkdir -p $(READBACK_FAULT)
	$(readback_spoil) lef-move $(VIEWS_DIR)/$(DESIGN).lef $(READBACK_FAULT)/pin_moved.lef dmd_valid 1.0
	$(readback_spoil) lef-delete $(VIEWS_DIR)/$(DESIGN).lef $(READBACK_FAULT)/pin_deleted.lef dmd_valid
	$(readback_spoil) lib-delete $(VIEWS_DIR)/$(DESIGN)_ais_ss.lib $(READBACK_FAULT)/pin_deleted.lib dmd_valid
	$(readback_spoil) sdc-period $(VIEWS_DIR)/$(DESIGN)_ais.sdc $(READBACK_FAULT)/short_period.sdc clk_ais 4.0000
	$(readback_spoil) verilog-delete $(VIEWS_DIR)/$(DESIGN)_physical.v $(READBACK_FAULT)/cell_deleted.v \
	  TAP_TAPCELL_ROW_0_0
	$(KIT_PYTHON) scripts/readback_spoil.py gds-rename $(VIEWS_DIR)/$(DESIGN).gds $(READBACK_FAULT)/top_renamed.gds \
	  $(DESIGN)_copy
	$(call readback_expect_fail,pin_moved,$(fault_pin_moved),FAIL pin dmd_valid differs)
	$(call readback_expect_fail,pin_deleted,$(fault_pin_deleted),FAIL pin dmd_valid missing from the abstract)
	$(call readback_expect_fail,pin_deleted_model,$(fault_pin_deleted_model),model pin dmd_valid not in the abstract)
	$(call readback_expect_fail,model_pin_deleted,$(fault_model_pin_deleted),abstract pin dmd_valid not in the model)
	$(call readback_expect_fail,top_renamed,$(fault_top_renamed),FAIL top cells)
	$(call readback_expect_fail,cell_deleted,$(fault_cell_deleted),FAIL physical netlist)
	$(call readback_expect_fail,short_period,$(fault_short_period),READBACK FAIL timing ais ss: setup slack)
	@echo "views-readback-fault: every spoiled view failed its read-back"
