# ============================================================================
# cts.tcl : clk_core trunk, clock trees and repair after them
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
source $::env(FLOW_DIR)/clusters.tcl

read_corner_libraries
read_db $::env(INPUT_DB)
read_mode_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_npc_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc inst_named {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no instance $name"
  }
  return $inst
}

proc pin_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc move_to {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- clock cells beside the pins
# The leg gates and the merge stand beside clk_ais and clk_vde, east of
# the keep-out, with the leg flops next to them.
set pin_x 0.0
set pin_y 0.0
foreach port {clk_ais clk_vde} {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {max($pin_x, double([$box xMax]) / $dbu)}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
}
set mux_cells {
  u_clkrst.u_plan_mux.u_gate_a.u_gate
  u_clkrst.u_plan_mux.u_gate_b.u_gate
  u_clkrst.u_plan_mux.u_merge
}
set step 0
foreach name $mux_cells {
  move_to [inst_named $name] [expr {$pin_x + 8.0 + 12.0 * $step}] $pin_y
  incr step
}
set step 0
foreach inst [$block getInsts] {
  if {[string match u_clkrst.u_plan_mux.* [plain_name $inst]] && [[$inst getMaster] getType] eq "CORE"
      && [plain_name $inst] ni $mux_cells} {
    move_to $inst [expr {$pin_x + 8.0 + 10.0 * ($step % 6)}] [expr {$pin_y - 12.0 - 6.0 * ($step / 6)}]
    incr step
  }
}

# Both legs of the clock mux get the same gate cell, which placement may
# have resized on one leg only.
set leg_gate [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach name {u_clkrst.u_plan_mux.u_gate_a.u_gate u_clkrst.u_plan_mux.u_gate_b.u_gate} {
  [inst_named $name] swapMaster $leg_gate
}

# ---------------------------------------------------------------- sinks of clk_core
set core_merge [inst_named u_clkrst.u_plan_mux.u_merge]
set core_net   [[$core_merge findITerm X] getNet]
set apb_net    [[[inst_named u_clkrst.u_apb_scan_mux.u_mux] findITerm X] getNet]

# Sinks fall into domains: the free registers on clk_core, the memory
# port gates, and the registers behind each unit clock gate. The port gates
# are kept apart, since they would stretch a cluster of registers across a
# macro.
set domains [dict create free {} macros {}]
set gates {}
set memory_gates [port_gates $block]
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[lsearch -exact $memory_gates $inst] >= 0} {
    dict lappend domains macros $iterm
  } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    set gclk [[$inst findITerm GCLK] getNet]
    foreach load [$gclk getITerms] {
      if {![$load isOutputSignal]} {
        dict lappend domains [plain_name $inst] $load
      }
    }
  } elseif {[[$inst getMaster] isBlock]} {
    error "cts: macro clock pin [plain_name $inst]/[[$iterm getMTerm] getName] has no port gate"
  } else {
    dict lappend domains free $iterm
  }
}
foreach {domain sinks} $domains {
  puts [format "cts: %-48s %6d sinks" $domain [llength $sinks]]
}

# A tap serves about a square of tap_span on a side and at most tap_sinks
# registers, so a spread or dense domain gets more taps; a branch drives up
# to branch_fanout taps. A tree over more registers takes one level more.
set tap_span      600.0
set tap_sinks     700
set branch_fanout 3

proc tap_count_for {points} {
  global tap_span tap_sinks
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set by_span  [expr {int(ceil($width / $tap_span) * ceil($height / $tap_span))}]
  set by_sinks [expr {int(ceil([llength $points] / double($tap_sinks)))}]
  return [expr {max(1, $by_span, $by_sinks)}]
}

# Groups the items (dicts with a centre) under parents at the centres of
# k-means clusters, branch_fanout items to a parent. A parent whose items
# lie more than branch_star of wire from its centre, summed, is split
# again, since the last driver of a branch drives that star whole.
set branch_star 700.0

proc star_of {centre items} {
  lassign $centre x y
  set star 0.0
  foreach item $items {
    lassign [dict get $item centre] item_x item_y
    set star [expr {$star + abs($item_x - $x) + abs($item_y - $y)}]
  }
  return $star
}

proc group {items {count 0}} {
  global branch_fanout branch_star
  set points {}
  foreach item $items {
    lappend points [dict get $item centre]
  }
  if {$count == 0} {
    set count [expr {int(ceil([llength $items] / double($branch_fanout)))}]
  }
  lassign [cluster $points $count] centres members
  set parents {}
  foreach centre $centres {
    lappend parents [dict create centre $centre children {}]
  }
  foreach item $items member $members {
    set parent [lindex $parents $member]
    dict lappend parent children $item
    lset parents $member $parent
  }
  # A split into two that leaves one part empty stops there.
  set result {}
  foreach parent $parents {
    set children [dict get $parent children]
    if {[llength $children] > 1 && [star_of [dict get $parent centre] $children] > $branch_star
        && !($count == 2 && [llength $children] == [llength $items])} {
      lappend result {*}[group $children 2]
    } elseif {[llength $children] > 0} {
      lappend result $parent
    }
  }
  return $result
}

# ---------------------------------------------------------------- trunk cells
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_cells {}
set trunk_nets  {}

proc trunk_net {name} {
  global block trunk_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lappend trunk_nets $net
  return $net
}

proc trunk_buffer {name xy input output} {
  global block trunk_master trunk_cells
  set inst [odb::dbInst_create $block $trunk_master $name]
  move_to $inst {*}$xy
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend trunk_cells $inst
  return $inst
}

# ---------------------------------------------------------------- trunk plan
# Fan buffers beside the root each start one branch to the tap buffers at
# the centres of its sink clusters, below which the tree builder takes
# over; a long branch is repeated below (branch repeaters). A gate
# over several branches stands beside the root in place of a fan buffer,
# with one branch buffer for each branch; its enable is a register with
# most of a cycle to spare. A gate over one branch stands at the centre of
# its taps, near the logic of its enable.
#
# A memory port gate stands beside its macro's clock pin and is a tap of
# its own, in place of a tap buffer, so the macro clocks keep their depth.
set root_xy [list [expr {$pin_x + 8.0 + 12.0 * [llength $mux_cells]}] $pin_y]
set plans {}
foreach {domain sinks} $domains {
  set points {}
  foreach iterm $sinks {
    lappend points [pin_xy $iterm]
  }
  if {$domain eq "macros"} {
    set centres $points
    set members {}
    for {set index 0} {$index < [llength $sinks]} {incr index} {
      lappend members $index
    }
  } else {
    lassign [cluster $points [tap_count_for $points]] centres members
    # A cluster over tap_sinks registers is split again on its own.
    set split_centres {}
    set split_members [lrepeat [llength $points] 0]
    for {set index 0} {$index < [llength $centres]} {incr index} {
      set own {}
      set own_points {}
      set position 0
      foreach member $members point $points {
        if {$member == $index} {
          lappend own $position
          lappend own_points $point
        }
        incr position
      }
      if {[llength $own] <= $tap_sinks} {
        set parts [list [lindex $centres $index]]
        set part_members [lrepeat [llength $own] 0]
      } else {
        lassign [cluster $own_points [expr {int(ceil([llength $own] / double($tap_sinks)))}]] parts part_members
      }
      set base [llength $split_centres]
      lappend split_centres {*}$parts
      foreach position $own part $part_members {
        lset split_members $position [expr {$base + $part}]
      }
    }
    set centres $split_centres
    set members $split_members
  }
  set taps {}
  foreach centre $centres {
    lappend taps [dict create centre $centre sinks {}]
  }
  foreach iterm $sinks member $members {
    set tap [lindex $taps $member]
    dict lappend tap sinks $iterm
    lset taps $member $tap
  }
  set branches [group $taps]
  dict set plans $domain $branches
  puts [format "cts: %-48s %2d branches, %3d taps" $domain [llength $branches] [llength $taps]]
}

# ---------------------------------------------------------------- build
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set root_net [trunk_net clock_trunk_root]
trunk_buffer clock_trunk_root_buffer $root_xy $core_net $root_net

# Fan buffers and root-side gates stand in a block east of the root.
set beside 0
proc beside_root {} {
  global root_xy beside
  set xy [list [expr {[lindex $root_xy 0] + 10.0 + 8.0 * ($beside / 8)}] \
               [expr {[lindex $root_xy 1] - 20.0 + 5.44 * ($beside % 8)}]]
  incr beside
  return $xy
}

set tap_nets    {}
set tap_buffers {}
set tap_gates   {}
set tap_entries  {}
set tap_branches {}
set root_gates   {}
set count 0
foreach {domain branches} $plans {
  set gate ""
  if {$domain ni {free macros}} {
    set gate [inst_named $domain]
    lappend trunk_cells $gate
    if {[llength $branches] > 1} {
      set gate_xy [beside_root]
      move_to $gate {*}$gate_xy
      [$gate findITerm CLK] connect $root_net
      lappend root_gates $gate
      set entry $domain/CLK
    } else {
      set gate_xy [dict get [lindex $branches 0] centre]
      move_to $gate {*}$gate_xy
      set fan_net [trunk_net clock_trunk_${count}_fan]
      trunk_buffer clock_trunk_${count}_fan_buffer [beside_root] $root_net $fan_net
      [$gate findITerm CLK] connect $fan_net
      set entry clock_trunk_${count}_fan_buffer/A
    }
    set gclk [[$gate findITerm GCLK] getNet]
    foreach iterm [$gclk getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    lappend trunk_nets $gclk
  }
  set branch 0
  foreach item $branches {
    set name clock_trunk_$count
    incr count
    if {$gate eq ""} {
      set branch_net [trunk_net ${name}_fan]
      set driver ${name}_fan_buffer
      trunk_buffer $driver [beside_root] $root_net $branch_net
      set entry ""
    } else {
      set branch_net [trunk_net ${name}_branch]
      set driver ${name}_gate_buffer
      trunk_buffer $driver [list [expr {[lindex $gate_xy 0] + 6.0 + 8.0 * ($branch / 3)}] \
                                 [expr {[lindex $gate_xy 1] + 5.44 * ($branch % 3 - 1)}]] \
        $gclk $branch_net
      incr branch
    }
    foreach tap [dict get $item children] {
      if {$domain eq "macros"} {
        set sink [lindex [dict get $tap sinks] 0]
        $sink connect $branch_net
        lappend tap_buffers [$sink getInst]
        lappend tap_gates $gate
        lappend tap_entries $entry
        lappend tap_branches $driver
        lappend trunk_cells [$sink getInst]
        continue
      }
      set net [odb::dbNet_create $block clock_tap_[llength $tap_nets]]
      $net setSigType CLOCK
      lappend tap_buffers [trunk_buffer clock_tap_[llength $tap_nets]_buffer [dict get $tap centre] $branch_net $net]
      lappend tap_gates $gate
      lappend tap_entries $entry
      lappend tap_branches $driver
      foreach iterm [dict get $tap sinks] {
        $iterm connect $net
      }
      lappend tap_nets $net
    }
  }
}
puts "cts: trunk of $count branches, [llength $tap_nets] tap buffers and [llength $memory_gates] port gates"

# Two root buffers share the fan buffers and gates, each half of them. A
# gate beside the root over gate_root_branches branches or more drives a
# load that would slow the shared root, so it gets a root buffer of its
# own.
set gate_root_branches 6
set second_root [trunk_net clock_trunk_root_second]
trunk_buffer clock_trunk_root_second_buffer [list [lindex $root_xy 0] [expr {[lindex $root_xy 1] - 6.0}]] \
  $core_net $second_root
set own_roots 0
foreach gate $root_gates {
  set branch_count [llength [dict get $plans [plain_name $gate]]]
  if {$branch_count < $gate_root_branches} {
    continue
  }
  incr own_roots
  set own_net [trunk_net clock_trunk_root_${own_roots}]
  trunk_buffer clock_trunk_root_${own_roots}_buffer \
    [list [lindex $root_xy 0] [expr {[lindex $root_xy 1] + 6.0 * $own_roots}]] $core_net $own_net
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $own_net
  puts "cts: [plain_name $gate] over $branch_count branches on a root buffer of its own"
}
set index 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {$index % 2 == 1} {
    $iterm disconnect
    $iterm connect $second_root
  }
  incr index
}

# ---------------------------------------------------------------- branch repeaters
# A branch longer than one buffer segment is repeated by pairs of
# inverters along the line from its driver to the centre of its loads,
# each inverter driving up to one inverter segment. The driver keeps its
# small input and takes the rest of the length. Lengths are the wire
# estimated from the cell places; a repeater that would land on a macro or
# the keep-out moves to the nearest free point.
set buffer_segment   900.0
set inverter_segment 1200.0
set first_segment    30.0
set repeater_master  [$db findMaster sky130_fd_sc_hd__clkinv_16]
set repeater_count   0

read_obstacles 4.0

proc repeat_branch {name} {
  global block buffer_segment inverter_segment first_segment repeater_master repeater_count
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  lassign [pin_xy $driver] driver_x driver_y
  set centre_x 0.0
  set centre_y 0.0
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set centre_x [expr {$centre_x + $x / [llength $loads]}]
    set centre_y [expr {$centre_y + $y / [llength $loads]}]
  }
  set star 0.0
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set star [expr {$star + abs($x - $centre_x) + abs($y - $centre_y)}]
  }
  set path [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  set length [expr {$path + $star}]
  if {$length <= $buffer_segment} {
    return {}
  }

  # Inverters go in pairs, so the branch keeps its polarity.
  set count 2
  while {$length - $count * $inverter_segment > $buffer_segment} {
    incr count 2
  }
  set first [expr {max($first_segment, $length - $count * $inverter_segment)}]
  set segment [expr {($length - $first) / $count}]

  set cells {}
  set input_net $net
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {min($path, $first + $step * $segment)}]
    set fraction [expr {$path > 0 ? $along / $path : 0.0}]
    set xy [free_point [expr {$driver_x + $fraction * ($centre_x - $driver_x)}] \
                       [expr {$driver_y + $fraction * ($centre_y - $driver_y)}]]
    set output_net [trunk_net ${name}_$step]
    set inverter [odb::dbInst_create $block $repeater_master ${name}_repeater_$step]
    move_to $inverter {*}$xy
    [$inverter findITerm A] connect $input_net
    [$inverter findITerm Y] connect $output_net
    lappend cells $inverter
    set input_net $output_net
  }
  foreach iterm $loads {
    $iterm connect $input_net
  }
  incr repeater_count $count
  puts [format "cts: %-22s %6.0f um to its loads, %d inverters at %4.0f um, first segment %4.0f um" \
          $name $length $count $segment $first]
  return $cells
}

foreach name [lsort -dictionary [lmap net $trunk_nets {$net getName}]] {
  if {[regexp {^clock_trunk_\d+_(fan|branch)$} $name]} {
    lappend trunk_cells {*}[repeat_branch $name]
  }
}
puts "cts: $repeater_count branch repeaters"

# ---------------------------------------------------------------- legal trunk
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
foreach name $mux_cells {
  [inst_named $name] setPlacementStatus FIRM
}

# The trunk gets triple spacing. Its wires are long, and their delay
# follows their capacitance, so they keep the narrow width.
create_ndr -name clock_trunk -spacing *3
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ---------------------------------------------------------------- trees below the taps
# The trees below the taps and gates, and pclk's own tree, are built in
# one call, since each call replaces the trees of the last.
set clock_nets {}
foreach net [concat $tap_nets [list $apb_net]] {
  lappend clock_nets [$net getName]
}
# The skew bound leaves the trunk most of the 0.6 ns budget.
set tree_skew 0.15
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets   $clock_nets \
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf   sky130_fd_sc_hd__clkbuf_16 \
  -max_skew   $tree_skew \
  -apply_ndr  none

# ---------------------------------------------------------------- tap buffers into tree roots
# Each tree's own root buffer stands at its tap, beside the tap buffer, so
# the tap buffer goes and the root takes its name. A port gate drives its
# macro pin directly and has no tree.
set merged 0
set kept_taps {}
set removed {}
foreach buffer $tap_buffers {
  set name [plain_name $buffer]
  if {[lsearch -exact $memory_gates $buffer] >= 0} {
    lappend kept_taps $buffer
    continue
  }
  set tap_net [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set root [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  if {$root eq "" || ![string match clkbuf_0_* [plain_name $root]]} {
    lappend kept_taps $buffer
    continue
  }
  set input_net [[$buffer findITerm A] getNet]
  [$root findITerm A] disconnect
  lappend removed $buffer
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tap_net
  [$root findITerm A] connect $input_net
  $root rename $name
  lappend kept_taps $root
  lappend trunk_cells $root
  incr merged
}
set trunk_cells [lmap inst $trunk_cells {expr {[lsearch -exact $removed $inst] >= 0 ? [continue] : $inst}}]
set tap_buffers $kept_taps
puts "cts: $merged tap buffers merged into their tree roots"

# The leg clocks also drive a few flops each beside the pins. Those hang
# on a buffer of their own, so the port buffer in front of the leg gate
# drives little more than the gate, and both legs get the same cells.
foreach port {clk_ais clk_vde} {
  set flop_pins {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend flop_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $flop_pins] \
    -buffer_name ${port}_flop_buffer -net_name ${port}_flops
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_leg
}

# pclk enters on the north edge, and its scan mux stands where placement
# put the register unit, a millimetre or more away. The constraints drive
# each input from a buf_4, which gave that wire 1.1 ns of slew at the mux,
# so a buffer beside the port drives it.
set pclk_box [[$block findBTerm pclk] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net pclk -buffer_name pclk_buffer -net_name pclk_root
set pclk_buffer ""
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  if {[string match sky130_fd_sc_hd__clkbuf_16 [[[$iterm getInst] getMaster] getName]]} {
    set pclk_buffer [$iterm getInst]
  }
}
if {$pclk_buffer eq ""} {
  error "cts: no buffer on pclk"
}
move_to $pclk_buffer [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2.0 / $dbu}] \
  [expr {double([$pclk_box yMin]) / $dbu - 12.0}]

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode_constraints $::env(SDC_FILE)

# ---------------------------------------------------------------- balance the taps
# The trees below the taps differ in depth, so taps whose registers see
# the clock early get delay cells, up to the latest tap as it stood after
# the tree was built. Delays are those of the slow corner, where the
# smallest cell still adds 0.2 ns. A delay cell is slow and uncertain at
# the far end of a long wire, so the delay that all taps of a gate share
# goes in front of the gate's entry at the root, the delay that all taps
# of a branch share in front of its buffer, and only the rest at the taps.
set balance_tolerance 0.12
set tap_leaves {}
foreach buffer $tap_buffers {
  lappend tap_leaves [leaf_pins [tap_output_net $buffer]]
}

proc shared_deficits {keys deficits} {
  set shared [dict create]
  foreach key $keys deficit $deficits {
    if {$key ne "" && (![dict exists $shared $key] || $deficit < [dict get $shared $key])} {
      dict set shared $key $deficit
    }
  }
  return $shared
}

set delay_count 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set deficits {}
  set latencies {}
  foreach pins $tap_leaves {
    lappend latencies [latest_leaf $pins]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}$latencies]
  }
  foreach latency $latencies {
    lappend deficits [expr {$target - $latency}]
  }
  puts [format "cts: balance round %d, tap latencies %.3f to %.3f ns" $round \
          [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

  set added 0
  set entries [shared_deficits $tap_entries $deficits]
  foreach {pin deficit} $entries {
    if {$deficit >= 0.2} {
      lappend trunk_cells [add_delay $deficit $pin]
      incr added
    }
  }
  set branch_deficits [shared_deficits $tap_branches $deficits]
  foreach {driver deficit} $branch_deficits {
    set entry [lindex $tap_entries [lsearch -exact $tap_branches $driver]]
    if {$deficit >= 0.2 && ($entry eq "" || [dict get $entries $entry] < 0.2)} {
      lappend trunk_cells [add_delay $deficit $driver/A]
      incr added
    }
  }
  foreach buffer $tap_buffers entry $tap_entries driver $tap_branches deficit $deficits {
    if {$deficit < $balance_tolerance || ($entry ne "" && [dict get $entries $entry] >= 0.2)
        || [dict get $branch_deficits $driver] >= 0.2} {
      continue
    }
    lappend trunk_cells [add_delay $deficit [plain_name $buffer]/[tap_input_pin $buffer]]
    incr added
  }
  incr delay_count $added
  if {$added == 0} {
    break
  }
}
puts "cts: $delay_count delay cells in front of taps and gates"

# ---------------------------------------------------------------- APB tree depth
# In shift mode scan_clk reaches the core tree through the merge and the
# APB tree through its scan mux, and the port registers of both must see it
# together. The APB tree is therefore delayed at its root to the depth of
# the core tree, counted from the merge and mux outputs. pclk's own ports
# follow its registers' mean arrival, so the added delay costs them nothing.
estimate_parasitics -placement
set core_merge_arrival [get_property [get_pins u_clkrst.u_plan_mux.u_merge/X] arrival_max_rise]
set apb_mux_arrival    [get_property [get_pins u_clkrst.u_apb_scan_mux.u_mux/X] arrival_max_rise]
set core_depth [expr {$target - $core_merge_arrival}]
set apb_root_net [[[inst_named u_clkrst.u_apb_scan_mux.u_mux] findITerm X] getNet]
set apb_leaves [leaf_pins $apb_root_net]
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set apb_depth [expr {[latest_leaf $apb_leaves] - $apb_mux_arrival}]
  set deficit [expr {$core_depth - $apb_depth}]
  puts [format "cts: APB tree depth %.3f ns against %.3f ns" $apb_depth $core_depth]
  if {$deficit < 0.2} {
    break
  }
  set root_loads {}
  foreach iterm [$apb_root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set delay [insert_buffer -buffer_cell [delay_cell $deficit] -load_pins [get_pins $root_loads] \
               -buffer_name apb_clock_delay -net_name apb_clock_delay]
  lappend trunk_cells $delay
}
detailed_placement

# ---------------------------------------------------------------- test enables of the root-side gates
# A gate beside the root sits far from the logic of its unit. Its test
# enable is constant in every functional mode, so repair leaves that long
# wire alone; a buffer halfway along it keeps the slew in bounds.
foreach gate $root_gates {
  set name [plain_name $gate]
  set driver_xy ""
  foreach iterm [[[$gate findITerm SCE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [pin_xy $iterm]
    }
  }
  if {$driver_xy eq ""} {
    error "cts: no driver on the test enable of $name"
  }
  lassign [pin_xy [$gate findITerm SCE]] gate_x gate_y
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $name/SCE] \
                -buffer_name test_enable_buffer -net_name test_enable_wire]
  move_to $buffer [expr {([lindex $driver_xy 0] + $gate_x) / 2.0}] [expr {([lindex $driver_xy 1] + $gate_y) / 2.0}]
}

# Repair leaves the trunk as it stands.
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}
foreach inst $trunk_cells {
  set_dont_touch [plain_name $inst]
}

# The scan clock runs on long wires of its own from its pin to the merge
# and the APB scan mux, which no tree covers and repair skips under case
# analysis, so a buffer at the pin drives them.
set scan_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net scan_clk \
                   -buffer_name scan_clk_buffer -net_name scan_clk_wire]

# Those wires are repeated as the trunk's branches are.
set scan_net [[$scan_buffer findITerm X] getNet]
set scan_cells [repeat_branch [$scan_net getName]]
foreach inst $scan_cells {
  set_dont_touch [plain_name $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set_dont_touch [[$iterm getNet] getName]
      assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
    }
  }
}

# ---------------------------------------------------------------- APB reset removal
# In shift mode the APB tree is delayed to the core tree's depth, so the
# APB reset synchronizer sees scan_clk later than the core registers that
# time presetn, and its removal check fails. Repair works in the
# functional modes only, so a delay cell holds presetn at both stages.
set apb_reset_pins [get_pins -of_objects [get_cells u_clkrst.u_apb_reset.stage*] -filter "name == RESET_B"]
if {[llength $apb_reset_pins] != 2} {
  error "cts: expected 2 reset pins in the APB reset synchronizer, found [llength $apb_reset_pins]"
}
foreach pin $apb_reset_pins {
  set reset_delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin \
                     -buffer_name apb_reset_delay -net_name apb_reset_delayed]
  set_dont_touch [$reset_delay getName]
}

# ---------------------------------------------------------------- repair on the built tree
estimate_parasitics -placement
report_corner_slack "cts before repair"

# Hold is padded with a margin at the fast corner, as sign-off reads each
# corner alone.
set hold_margin 0.1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [stage_file check_placement.rpt]

estimate_parasitics -placement
report_corner_slack "cts after repair"
report_clock_skew
report_clock_latency

write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]
