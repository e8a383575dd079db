# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDefUnits]
set chain_count 16
set band_height 40.0

# ---------------------------------------------------------------- scan flops
# A scan flop is a swapped sdf* cell outside the excluded hierarchy; its
# clock domain is the clock merge or scan mux that its clock traces back to.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *scan_mux* $name] || $name eq "u_clkrst.u_plan_mux.u_merge"} {
      return $name
    }
    set next ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return $name
    }
    set iterm $next
  }
  return ""
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      error "scan_stitch: $name is a scan flop inside the excluded $pattern"
    }
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: clock of $name traces to no clock merge or scan mux"
  }
  dict lappend roots $root $inst
  lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}
foreach {root members} $roots {
  puts [format "scan_stitch: %6d flops clocked from %s" [llength $members] $root]
}

# ---------------------------------------------------------------- synchronizer pairs
# A synchronizer's first stage is followed by its own second stage, whose
# data input already carries the first stage's output, so no chain ends on
# a first stage and the shift path adds no load to its output.
set follower [dict create]
foreach inst $flops {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {\.stage1(\$|$)} $name]} {
    continue
  }
  # Repair may have put buffers between the two stages.
  set nets [list [[$inst findITerm Q] getNet]]
  set second ""
  while {[llength $nets] > 0 && $second eq ""} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      if {[[$load getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__sdf* $load_master]} {
        set second $load_inst
      } elseif {[[$load getMTerm] getName] eq "A" && [regexp {__(clk)?buf_[0-9]+$} $load_master]} {
        lappend nets [[$load_inst findITerm X] getNet]
      }
    }
  }
  if {$second eq ""} {
    error "scan_stitch: first stage $name has no scanned second stage"
  }
  dict set follower $inst $second
}
set seconds [dict values $follower]

# ---------------------------------------------------------------- order by location
# Each domain is walked in horizontal bands, east and west in turn, so
# neighbours in a chain stand close together and only one chain changes
# domain.
proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set order {}
# Core flops come first and APB flops last. The core tree is the later
# one, so a chain that passes from an APB flop into a core flop would miss
# hold in shift mode; the other way round only spends setup, of which a
# 40 ns shift cycle has plenty.
foreach root [lsort -decreasing [dict keys $roots]] {
  set keyed {}
  foreach inst [dict get $roots $root] {
    if {$inst in $seconds} {
      continue
    }
    lassign [location $inst] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
}
if {[llength $order] != $flop_count} {
  error "scan_stitch: ordered [llength $order] of $flop_count flops"
}

# ---------------------------------------------------------------- cut into chains
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  if {$end < $flop_count && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# ---------------------------------------------------------------- ports
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc port_x {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Chains take the input and output ports nearest to their own ends.
proc by_port_x {names} {
  set keyed {}
  foreach name $names {
    lappend keyed [list [port_x $name] $name]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc by_flop_x {chains index} {
  set keyed {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lappend keyed [list [lindex [location [lindex [lindex $chains $chain] $index]] 0] $chain]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set inputs  {}
set outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend inputs  "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set inputs  [by_port_x $inputs]
set outputs [by_port_x $outputs]
set heads   [by_flop_x $chains 0]
set tails   [by_flop_x $chains end]
foreach chain $heads port $inputs {
  dict set input_of $chain $port
}
foreach chain $tails port $outputs {
  dict set output_of $chain $port
}

# ---------------------------------------------------------------- stitch
proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[string map {\\ {} . _ / _ \[ _ \] _ \$ _} [$inst getName]]_q"]
    $q connect $net
  }
  return $net
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set delay_master  [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set report [open [stage_file scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port  [dict get $input_of $chain]
  set out_port [dict get $output_of $chain]

  # A buffer beside each input port and a delay cell drive the chain head.
  # The head flop sees scan_clk at the full tree depth while the tester's
  # data needs no clock, so the delay holds the first bit in shift mode.
  # Repair must keep both, or the port meets the flop directly.
  set in_net [port_net $in_port]
  set delay_net [odb::dbNet_create $block "scan_in_delayed_$chain"]
  set head_net [odb::dbNet_create $block "scan_head_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $delay_net
  set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$chain"]
  [$delay findITerm A] connect $delay_net
  [$delay findITerm X] connect $head_net
  set box [[$block findBTerm $in_port] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
  $delay setLocation [$box xMin] [expr {[$box yMax] + 8 * $dbu}]
  foreach inst [list $buffer $delay] {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }

  set previous $head_net
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $inst]
  }

  # The tie buffer of the output port is taken over by the chain tail.
  set out_net [port_net $out_port]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $out_net
    set box [[$block findBTerm $out_port] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    set driver [$buffer findITerm X]
  }
  set driver_inst [$driver getInst]
  set input [$driver_inst findITerm A]
  if {![regexp {__(clk)?buf_[0-9]+$} [[$driver_inst getMaster] getName]]} {
    error "scan_stitch: $out_port is driven by [[$driver_inst getMaster] getName], no buffer"
  }
  $input disconnect
  $input connect $previous

  set tail_name [string map {\\ {}} [[lindex $members end] getName]]
  if {[regexp {\.stage1(\$|$)} $tail_name]} {
    error "scan_stitch: chain $chain ends on the first stage $tail_name"
  }
  puts $report [format "chain %2d %-12s %-13s %5d flops  head %s  tail %s" $chain $in_port $out_port \
                  [llength $members] [string map {\\ {}} [[lindex $members 0] getName]] $tail_name]
  foreach inst $members {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
}
close $report

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan_stitch: $flop_count flops in $chain_count chains of\
      [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
