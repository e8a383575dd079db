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

# Nitride poly cut at the edge of some cells breaks npc.2 against a
# neighbour's: conb_1 keeps a free site each side, o21ai_0 on its right and
# and2_0 on its left.
proc pad_npc_cells {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__o21ai_0 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
}

proc stage_file {name} {
  return [file join $::env(STAGE_DIR) $name]
}
