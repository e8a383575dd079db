# ============================================================================
# views_parasitics.tcl : SPEF of the final layout at one RC corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- via resistance
set_cut_resistance

# ---------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
