# ============================================================================
# eco.tcl : timing and electrical repair on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_taps.tcl

read_corner_libraries
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_mode_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_npc_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extracted wires reach timing through a SPEF.
proc read_extracted_wires {name} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef [stage_file $name.spef]
  read_spef [stage_file $name.spef]
}

# ---------------------------------------------------------------- where it stands
read_extracted_wires before
report_corner_slack "eco before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file electrical_before.rpt]

# ---------------------------------------------------------------- placement before the edits
# Cells that stand now are locked, so only new and resized cells move in
# legalization; their pins and wires are recorded to find what changed.
set standing [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
}

# ---------------------------------------------------------------- repair
# The routes stay open in one incremental session, so only the nets that
# the repair touches are routed again.
global_route -start_incremental

# Routed wires move the taps apart again. Only taps that would stretch
# the skew get one delay cell each, up to 0.35 ns below the latest tap,
# which leaves room for the trees' own skew within 0.6 ns. A cell at the
# end of a long wire adds more than planned, and every one adds to the
# insertion delay.
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_*_buffer [$inst getName]]} {
    lappend taps [list $inst [leaf_pins [[$inst findITerm X] getNet]]]
  }
}
if {[llength $taps] == 0} {
  error "eco: no clock taps"
}
set latencies {}
foreach tap $taps {
  lappend latencies [latest_leaf [lindex $tap 1]]
}
# A delay cell from the tree stage at the far end of a long wire can come
# out slower than planned, so a tap late behind one gets a smaller cell,
# or none, down to the latest tap without delay cells.
proc tap_driver {buffer} {
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set natural -Inf
foreach tap $taps latency $latencies {
  set driver [tap_driver [lindex $tap 0]]
  if {$driver eq "" || ![string match clock_delay* [$driver getName]]} {
    set natural [expr {max($natural, $latency)}]
  }
}
set shrunk 0
set rerouted_nets {}
set adjusted {}
foreach tap $taps latency $latencies {
  set excess [expr {$latency - $natural}]
  set driver [tap_driver [lindex $tap 0]]
  if {$excess < 0.05 || $driver eq "" || ![string match clock_delay* [$driver getName]]} {
    lappend adjusted $latency
    continue
  }
  set name   [$driver getName]
  set actual [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set planned [lindex $delay_cells [expr {[lsearch -exact $delay_cells [[$driver getMaster] getName]] - 1}]]
  set wanted [expr {($actual - $excess) * $planned / $actual}]
  set tap_name [[lindex $tap 0] getName]
  set input  [[$driver findITerm A] getNet]
  set output [[$driver findITerm X] getNet]
  unset_dont_touch [list $name $tap_name [$input getName] [$output getName]]
  if {$wanted < 0.15} {
    set load   [[lindex $tap 0] findITerm A]
    $load disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    $load connect $input
    lappend rerouted_nets $input
    set_dont_touch [list $tap_name [$input getName]]
    lappend adjusted [expr {$latency - $actual}]
  } else {
    set cell [delay_cell $wanted]
    $driver swapMaster [$db findMaster $cell]
    set_dont_touch [list $name $tap_name [$input getName] [$output getName]]
    set ratio [expr {[lindex $delay_cells [expr {[lsearch -exact $delay_cells $cell] - 1}]] / $planned}]
    lappend adjusted [expr {$latency - $actual * (1.0 - $ratio)}]
  }
  incr shrunk
}
set latencies $adjusted
puts [format "eco: %d delay cells made smaller or taken out, down to %.3f ns" $shrunk $natural]

set latest [tcl::mathfunc::max {*}$latencies]
set target [expr {$latest - 0.35}]
set padded 0
foreach tap $taps latency $latencies {
  set deficit [expr {$target - $latency}]
  if {$deficit >= 0.2} {
    set buffer [lindex $tap 0]
    set input  [[$buffer findITerm A] getNet]
    unset_dont_touch [list [$buffer getName] [$input getName]]
    set delay [add_delay $deficit [$buffer getName]/A]
    set_dont_touch [list [$buffer getName] [$input getName] [$delay getName]]
    incr padded
  }
}
puts [format "eco: tap latencies %.3f to %.3f ns, %d taps padded" \
        [tcl::mathfunc::min {*}$latencies] $latest $padded]

# New wires are estimated until they are routed and extracted, so setup
# keeps a small margin.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

foreach name [dict keys $standing] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name [dict keys $standing] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized or moved cell lose their wires and are routed
# again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} {
    lassign [dict get $standing $name] master location
    if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} {
      continue
    }
  } elseif {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rerouted_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ---------------------------------------------------------------- route the edits
detailed_route -output_drc [stage_file drc.rpt] -verbose 1
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc [stage_file drc.rpt] -verbose 1
check_antennas -report_file [stage_file antenna.rpt]

write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]

# ---------------------------------------------------------------- result
read_extracted_wires after
report_corner_slack "eco after"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file electrical_after.rpt]
