# ============================================================================
# common.tcl : libraries, constraints and wire values for every stage
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

proc read_libraries {} {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
}

# The cell LEF is the run-time copy that also blocks the contacts a few
# cells draw but the kit's LEF leaves out.
proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(ROUTE_CELL_LEF)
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

# ---------------------------------------------------------------- extracted wires
# Routed wires are extracted as sign-off extracts them: with the PDK's rules
# of the RC corner that goes with each timing corner, and the kit's
# resistance per cut, which the platform's technology LEF leaves out.
set rc_corners [dict create ss max tt nom ff min]

proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set kit_lef [open $::env(CUT_LEF) r]
  set layer ""
  set cuts 0
  foreach line [split [read $kit_lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]
              && $layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      incr cuts
    }
  }
  close $kit_lef
  if {$cuts != 5} {
    error "common: $cuts cut resistances in $::env(CUT_LEF), expected 5"
  }
}

proc rc_rules {rc_corner} {
  return [file join $::env(RC_RULES_DIR) rules.openrcx.sky130A.$rc_corner.calibre]
}

# Extracts the layout at the RC corner of each timing corner given and
# times that corner on it; the SPEF files stay beside the stage's database.
proc read_extracted_wires {name corners} {
  global rc_corners
  foreach corner $corners {
    set spef [stage_file ${name}_$corner.spef]
    extract_parasitics -ext_model_file [rc_rules [dict get $rc_corners $corner]]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc stage_file {name} {
  return [file join $::env(STAGE_DIR) $name]
}
