# ============================================================================
# common.tcl : libraries, constraints and wire values for every stage
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

proc read_libraries {} {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
}

proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
}

# Constraints of one mode (derates included) with the platform's wire values.
proc read_mode_constraints {sdc} {
  global dont_use_cells
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $dont_use_cells
}

proc stage_file {name} {
  return [file join $::env(STAGE_DIR) $name]
}
