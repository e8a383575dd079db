# ============================================================================
# sram_pin_slew.tcl : worst input slew at the SRAM pins
# ============================================================================

# One mode at one corner, with the final DEF, the sign-off parasitics of
# that corner and the mode's constraints, as the sign-off session reads them.
set mode   $::env(MODE)
set corner $::env(CORNER)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set limit $::env(SLEW_LIMIT)

# ---------------------------------------------------------------- pins by bus
set memories [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
if {[llength $memories] == 0} {
  error "sram_pin_slew: no instance of $::env(SRAM_NAME)"
}

set worst [dict create]
set over [dict create]
set table [open $::env(OUT_FILE) w]
foreach memory $memories {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value > $slew} {
        set slew $value
      }
    }
    set bus [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    if {![dict exists $worst $bus] || $slew > [lindex [dict get $worst $bus] 0]} {
      dict set worst $bus [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      dict incr over $bus
    }
  }
}

# ---------------------------------------------------------------- table
foreach bus [lsort [dict keys $worst]] {
  lassign [dict get $worst $bus] slew pin
  set count [expr {[dict exists $over $bus] ? [dict get $over $bus] : 0}]
  puts $table [format "%s\t%s\t%s\t%.4f\t%d\t%s" $mode $corner $bus $slew $count $pin]
}
close $table
