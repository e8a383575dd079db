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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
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

# Routed wires move the taps apart again, mostly the SRAM taps, whose
# short trees gain least from extraction. Early taps get one delay cell
# each, up to the latest tap.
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
set target [tcl::mathfunc::max {*}$latencies]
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
        [tcl::mathfunc::min {*}$latencies] $target $padded]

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
