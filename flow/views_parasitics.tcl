# ============================================================================
# views_parasitics.tcl : SPEF of the final layout at one RC corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# The layout is read from its DEF with the kit's own cell LEF, as the
# sign-off extraction reads it. The router's own extractor gives about 7 %
# more capacitance on short nets and less on the long clock trunks than
# this one, which moved the worst setup path by 137 ps.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# ---------------------------------------------------------------- via resistance
set_cut_resistance

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
