# ============================================================================
# report.tcl : timing, region density and routability of a placed stage
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(INPUT_DB)
read_mode_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set mode   $::env(MODE)
set report [open [stage_file timing_$mode.rpt] w]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

# ---------------------------------------------------------------- timing
puts $report "mode $mode"
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_file paths_$mode.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file electrical_$mode.rpt]

# ---------------------------------------------------------------- region density
# Standard cells, taps and fill excluded, counted where their centres lie.
set cells {}
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
puts $report "cells [llength $cells]"

set regions [open $::env(REGIONS)]
while {[gets $regions line] >= 0} {
  lassign $line kind name x0 y0 x1 y1
  set area 0.0
  set count 0
  foreach cell $cells {
    lassign $cell x y cell_area
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + $cell_area}]
      incr count
    }
  }
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "density %-8s %-14s %7d cells %10.0f um2 of %10.0f um2  %.3f" \
                  $kind $name $count $area $box_area [expr {$area / $box_area}]]
}
close $regions

# ---------------------------------------------------------------- routability
# Congestion does not depend on the mode, so it is judged once.
if {$mode eq "ais"} {
  set routable [check_routability -allow_congestion -report_file [stage_file congestion.rpt]]
  puts $report "routable $routable"
}
close $report
