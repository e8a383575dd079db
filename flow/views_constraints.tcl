# ============================================================================
# views_constraints.tcl : stand-alone constraints of one mode
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# ---------------------------------------------------------------- corners
# The port budgets count from the mean clock arrival at the registers. With
# all three corners loaded, the reference pin that the writer names is the
# register clock pin nearest that mean at every corner, so one file serves
# ss, tt and ff.
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_liberty -corner $corner $::env(CELL_LIB_$corner)
  read_liberty -corner $corner $::env(SRAM_LIB)
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# The tree is taken as built, so the constraints are read after the
# parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT).written

# ---------------------------------------------------------------- reference offsets
# Each reference pin's rising arrival against its clock's mean, by corner
set written [open $::env(SDC_OUT).written r]
set references [lsort -unique [regexp -all -inline \
  {\-clock \[get_clocks \{\S+\}\] -max -add_delay -reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
close $written
if {[llength $references] == 0} {
  error "views_constraints: no reference pin in the $::env(MODE) constraints"
}
foreach reference $references {
  regexp {get_clocks \{(\S+)\}.*get_pins \{([^\}]+)\}} $reference -> clock pin
  foreach corner {ss tt ff} {
    set mean [mean_clock_arrival $clock $corner]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "views_constraints: no rising arrival of $clock at $pin at $corner:\n$text"
    }
    puts [format "reference %s %s %s mean %.4f pin %.4f offset %+.1f ps" $clock $corner $pin \
      $mean [expr {($early + $late) / 2}] [expr {(($early + $late) / 2 - $mean) * 1000}]]
  }
}

# ---------------------------------------------------------------- header
# The writer's own header names the libraries it read. The copy starts at
# current_design, so that the file names no path or file of the build.
set written [open $::env(SDC_OUT).written r]
set lines [split [read $written] "\n"]
close $written
set start [lsearch -regexp $lines {^current_design }]
if {$start < 0} {
  error "views_constraints: no current_design line in $::env(SDC_OUT).written"
}
set output [open $::env(SDC_OUT) w]
puts $output "# [file tail $::env(SDC_OUT)] : $::env(MODE) mode of illampu_bf after the clock tree"
puts $output [join [lrange $lines $start end] "\n"]
close $output
file delete $::env(SDC_OUT).written
