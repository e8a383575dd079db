# ============================================================================
# readback_timing.tcl : timing of the written SDC, netlist and SPEF
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
foreach name {NETLIST CELL_LIB SRAM_LIB SDC SPEF} {
  if {![file readable $::env($name)]} {
    error "readback_timing: $name $::env($name) is missing"
  }
}

# ---------------------------------------------------------------- views
# fill_*, tapvpwrvgnd_1 and the supply ports have no Liberty view, so the
# timer takes those cells as black boxes.
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design illampu_bf
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set instances [sta::network_leaf_instance_count]
if {$instances == 0} {
  error "readback_timing: no instances in $::env(NETLIST)"
}

# ---------------------------------------------------------------- annotation
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated ""
set partial ""
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$unannotated eq "" || $partial eq ""} {
  error "readback_timing: annotation report not understood:\n$annotation"
}

# ---------------------------------------------------------------- slack
set failures {}
set results {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend failures "no $check path"
    set worst nan
    set total nan
  } else {
    set worst [format %.3f [worst_slack -$delay]]
    set total [format %.3f [total_negative_slack -$delay]]
    if {$worst < 0} {
      lappend failures "$check slack $worst ns"
    }
  }
  lappend results [list $check $worst $total]
}

set output [open $::env(OUT_FILE) w]
puts $output [format "%-12s %s" mode $mode]
puts $output [format "%-12s %s" corner $corner]
puts $output [format "%-12s %s" instances $instances]
foreach entry $results {
  lassign $entry check worst total
  puts $output [format "%-12s %s" ${check}_worst $worst]
  puts $output [format "%-12s %s" ${check}_tns $total]
}
puts $output [format "%-12s %s" unannotated $unannotated]
puts $output [format "%-12s %s" partial $partial]
close $output

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
if {[llength $failures] > 0} {
  puts "READBACK FAIL timing $mode $corner: [join $failures {, }]"
  exit 1
}
puts "readback timing $mode $corner: setup [lindex $results 0 1] hold [lindex $results 1 1]"
