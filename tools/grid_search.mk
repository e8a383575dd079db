# ============================================================================
# grid_search.mk : grid search bench runs in Poppy
# ============================================================================

GRID_SEARCH_BENCH := tests/grid_search/grid_search_tb.sv
GRID_SEARCH_DIR   := $(SIM_CHECK_DIR)/grid_search

# The bad input is the RTL with one line of the grid search changed, so
# that a cell outside the last row is judged without its neighbours below.
GRID_SEARCH_FILE  := rtl/bf_engine_grid.sv
GRID_SEARCH_LINE  := assign has_down    = row != 4'(LANES - 1);
GRID_SEARCH_BAD   := assign has_down    = row == 4'(LANES - 1);

# ---------------------------------------------------------------- file lists
$(GRID_SEARCH_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(SIM_RTL) $(SIM_HELPERS) $(GRID_SEARCH_BENCH) > $@

$(GRID_SEARCH_DIR)/netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f "$(NETLIST)" || { echo "grid-search-netlist: no netlist at '$(NETLIST)'"; exit 1; }
	@$(call netlist_names,$(NETLIST))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST -nospecify \
	  $(SIM_KIT) $(NETLIST) $(SIM_HELPERS) $(GRID_SEARCH_BENCH) > $@

# The copy must differ from the RTL in that one line, or the target fails.
$(GRID_SEARCH_DIR)/bad.f: FORCE
	@rm -rf $(GRID_SEARCH_DIR)/rtl_bad
	@mkdir -p $(GRID_SEARCH_DIR)/rtl_bad/rtl
	@cp $(SIM_RTL) $(GRID_SEARCH_DIR)/rtl_bad/rtl/
	@$(PYTHON) -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  assert text.count(old) == 1, "grid-search-fault: the line to change is not in %s once" % path; \
	  open(path, "w").write(text.replace(old, new))' \
	  $(GRID_SEARCH_DIR)/rtl_bad/$(GRID_SEARCH_FILE) "$(GRID_SEARCH_LINE)" "$(GRID_SEARCH_BAD)"
	@test "$$(diff $(GRID_SEARCH_FILE) $(GRID_SEARCH_DIR)/rtl_bad/$(GRID_SEARCH_FILE) | grep -c '^[<>]')" = 2 \
	  || { echo "grid-search-fault: the copy does not differ in one line"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT) $(addprefix $(GRID_SEARCH_DIR)/rtl_bad/,$(SIM_RTL)) \
	  $(SIM_HELPERS) $(GRID_SEARCH_BENCH) > $@

# ---------------------------------------------------------------- runs
.PHONY: grid-search-rtl grid-search-netlist grid-search-fault

grid-search-rtl: $(GRID_SEARCH_DIR)/rtl.f
	$(call poppy_check,grid_search_rtl_cell_below,$<,grid_search_tb,BENCH PASS,+test=cell_below +period_ns=$(SIM_PERIOD))

grid-search-netlist: $(GRID_SEARCH_DIR)/netlist.f
	$(call poppy_check,grid_search_netlist_cell_below,$<,grid_search_tb,BENCH PASS,+test=cell_below +period_ns=$(SIM_PERIOD))

# On the changed RTL the cell above the peak becomes a maximum, and its
# Newton search ends as a third cluster.
grid-search-fault: $(GRID_SEARCH_DIR)/bad.f
	$(call poppy_fault,grid_search_bad_cell_below,$<,grid_search_tb,+test=cell_below +period_ns=$(SIM_PERIOD),where the engine model finds)
