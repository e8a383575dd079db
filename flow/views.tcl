# ============================================================================
# views.tcl : abstract, timing model and parasitics of one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
read_liberty $::env(CORNER_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

# The view is timed from its pins, so the slow library's driving cell on
# every input would count into each arc; a zero drive takes it out.
set_drive 0 [all_inputs]

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_file illampu_bf_$corner.spef]

# ---------------------------------------------------------------- timing model
write_timing_model -library_name illampu_bf_$corner [stage_file illampu_bf_$corner.lib]

# ---------------------------------------------------------------- abstract
# The abstract does not depend on the corner, so the typical session writes it.
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers [stage_file illampu_bf.lef]
}
