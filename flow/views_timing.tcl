# ============================================================================
# views_timing.tcl : Liberty timing model of one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner is loaded, since with several the fast model takes the slow
# clock-to-output. The SRAM has a typical view only, so every corner reads it.
read_liberty $::env(CORNER_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)

# The mode's stand-alone constraints without their driving cells, which
# would count into every arc, and the parasitics read after them.
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name illampu_bf_$::env(MODE)_$::env(CORNER) -cell_name illampu_bf \
  $::env(LIB_FILE)
