# ============================================================================
# patch_paths.tcl : worst paths into the registers of a metal patch
# ============================================================================

# One mode at one corner, read as the sign-off session reads the layout:
# the final DEF, sign-off's own parasitics of that corner and the mode's
# constraints. Every path through the patch's logic ends at one of the
# endpoints below, since the new gates drive only each other, the D and
# reset pins of the new registers and the D pin of the read data flop.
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

# ---------------------------------------------------------------- endpoints
# The patch's cells, one 'NAME MASTER' line each; the spare flip-flops
# give their D and reset pins, the read data flop its D pin alone.
set endpoints {}
set cells [open $::env(PATCH_CELLS) r]
foreach line [split [string trim [read $cells]] "\n"] {
  lassign $line name master
  if {![string match *df* $master]} {
    continue
  }
  set pin_names [expr {[string match spare_* $name] ? {D RESET_B} : {D}}]
  foreach pin_name $pin_names {
    set pin [get_pins -quiet "[get_full_name [get_cells $name]]/$pin_name"]
    if {[llength $pin] == 1} {
      lappend endpoints $pin
    }
  }
}
close $cells
if {[llength $endpoints] == 0} {
  error "patch_paths: no endpoint in $::env(PATCH_CELLS)"
}

set table [open $::env(OUT_FILE) w]
set report [open $::env(REPORT_FILE) w]
foreach pin $endpoints {
  foreach delay {max min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $table [format "%s\t%s\t%s\t%s\tnone\t-" $mode $corner [get_full_name $pin] $delay]
      continue
    }
    set path [lindex $paths 0]
    puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%s" $mode $corner [get_full_name $pin] $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay \
      -format full_clock_expanded -fields {cap slew} -digits 4]
    puts $report "==== $mode $corner [get_full_name $pin] $delay"
    puts $report $text
  }
}
close $report
close $table
