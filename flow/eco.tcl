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
set_cut_resistance

# ---------------------------------------------------------------- where it stands
read_extracted_wires before {ss ff}
report_corner_slack "eco before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file electrical_before.rpt]

# ---------------------------------------------------------------- delay cell edits
# The cuts a delay cell offers: a smaller cell in proportion to its planned
# delay, or none. The one nearest the wanted cut is taken, up to a bound.
proc choose_cut {name wanted bound} {
  global delay_cells block
  set actual  [cell_delay $name]
  set current [[[$block findInst $name] getMaster] getName]
  set planned [lindex $delay_cells [expr {[lsearch -exact $delay_cells $current] - 1}]]
  # A cell whose input edge is near the slew limit stays, or the cell
  # behind it would take that edge.
  set steps {}
  if {[get_property [get_pins $name/A] slew_max_rise] < 1.2} {
    lappend steps remove [removable_delay $name]
  }
  foreach {delay cell} $delay_cells {
    if {$delay < $planned} {
      lappend steps $cell [expr {$actual * (1.0 - $delay / $planned)}]
    }
  }
  set choice ""
  set cut    0.0
  set miss   Inf
  foreach {step_choice step} $steps {
    if {$step > 0.05 && $step <= $bound && abs($step - $wanted) < $miss} {
      set choice $step_choice
      set cut    $step
      set miss   [expr {abs($step - $wanted)}]
    }
  }
  return [list $choice $cut]
}

# Resizes a delay cell, or takes it out and joins its loads to its input
# net, which is then routed again. Returns 1 for a cell taken out.
proc apply_cut {name choice} {
  global block db rerouted_nets
  set driver [$block findInst $name]
  set input  [[$driver findITerm A] getNet]
  set output [[$driver findITerm X] getNet]
  unset_dont_touch [list $name [$input getName] [$output getName]]
  if {$choice ne "remove"} {
    $driver swapMaster [$db findMaster $choice]
    set_dont_touch [list $name [$input getName] [$output getName]]
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set load_cells [lmap iterm $loads {[$iterm getInst] getName}]
  unset_dont_touch $load_cells
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  lappend rerouted_nets $input
  set_dont_touch [concat [list [$input getName]] $load_cells]
  return 1
}

# A signal wire routed far round its pins' box.
# Antenna diodes stand where the router's wire went, so they are left out
# of the box.
proc far_routed {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set length [expr {[$wire getLength] / 1000.0}]
  return [expr {$length > 300.0 && $length > 3.0 * $span}]
}

# The taps are balanced on extracted wires in rounds, each routed and
# extracted again, since a resized cell and its rerouted wires come out
# somewhat off the estimate. Timing and slew are repaired from the second
# round on, and each later round mends what the one before it left over;
# the fourth catches signal wires that the third one's routing took far
# round their pins.
set eco_rounds 4
set repeater_count 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    read_extracted_wires round$round {ss ff}
    report_corner_slack "eco round $round"
  }

  # ---------------------------------------------------------------- placement before the edits
  # Cells that stand now and keep their size are locked, so only new and
  # resized cells move in legalization; their pins and wires are recorded
  # to find what changed.
  set standing [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set standing [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
  }

  # ---------------------------------------------------------------- registers on port gates
  # A register on the gated clock of a memory port joins its gate, so that
  # the gated clock wire stays short. It leaves the standing cells, so that
  # legalization moves it and its nets are routed again.
  if {$round == 1} {
    set joined 0
    foreach gate [port_gates $block] {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && ![[$load getMaster] isBlock]} {
          $load setLocation {*}[$gate getLocation]
          $load setPlacementStatus PLACED
          dict unset standing [$load getName]
          incr joined
        }
      }
    }
    puts "eco: $joined registers moved beside their port gates"
  }

  # ---------------------------------------------------------------- leaf drivers
  # The tree builder drives most leaves with a clkbuf_16, which takes about
  # six times the internal power of a clkbuf_8. Each leaf gets a clkbuf_8
  # and keeps it where its registers then see at most leaf_slew at ss,
  # which keeps them under sign-off's 150 ps at typical. The taps come out
  # later together, and the balancing below reads them after the change.
  set leaf_slew 0.19
  if {$round == 1} {
    set small_leaf [$db findMaster sky130_fd_sc_hd__clkbuf_8]
    set large_leaf [$db findMaster sky130_fd_sc_hd__clkbuf_16]
    set swapped {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_* [$inst getName]] && [$inst getMaster] eq $large_leaf} {
        $inst swapMaster $small_leaf
        lappend swapped $inst
      }
    }
    set kept 0
    foreach inst $swapped {
      set worst 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
        }
      }
      if {$worst > $leaf_slew} {
        $inst swapMaster $large_leaf
        incr kept
      }
    }
    puts "eco: [expr {[llength $swapped] - $kept}] leaf drivers made clkbuf_8, $kept kept as clkbuf_16"
  }

  # ---------------------------------------------------------------- far branch repeaters
  # The clock tree stage repeats every long branch, so its nets should
  # reach their loads within the plan's transition target. Where a load's
  # input edge is still slower than clock_repeat_slew, 10 % below that
  # target, a clkbuf_16 takes over the far part: it stands on the way from
  # the driver to the centre of the loads, where the wire behind it about
  # equals the wire ahead of it. The branch's taps come out later, and the
  # next round takes that out of the delay cells ahead of the branch, so
  # only rounds before the last add one. The repeater and its net come
  # before the incremental routing session opens, so that the router takes
  # the new net for a clock net and keeps it to the clock layers. Signal
  # wires keep repeat_slew, 15 % below the 1.5 ns limit, since sign-off's
  # extraction reads them about 12 % heavier than the flow's.
  set repeat_slew 1.275
  set clock_repeat_slew 0.45
  set repeaters 0
  if {$round < $eco_rounds} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp {^clock_(trunk_\d+_(fan|gate)_buffer|trunk_\d+_\w+_repeater_\d+|repeater_\d+)$} $name]} {
        continue
      }
      set output [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
      set net [$output getNet]
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lappend loads $iterm
        set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
      }
      if {$worst <= $clock_repeat_slew} {
        continue
      }
      lassign [$output getAvgXY] found driver_x driver_y
      set centre_x 0.0
      set centre_y 0.0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set centre_x [expr {$centre_x + double($x) / [llength $loads]}]
        set centre_y [expr {$centre_y + double($y) / [llength $loads]}]
      }
      set ahead 0.0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set ahead [expr {$ahead + abs($x - $centre_x) + abs($y - $centre_y)}]
      }
      set behind [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      set share [expr {$behind > 0 ? min(0.9, max(0.5, ($ahead + $behind) / (2.0 * $behind))) : 0.5}]
      # The net takes its own name: a netlist may not declare a wire and an
      # instance under one name.
      set far_net [odb::dbNet_create $block clock_repeater_${repeater_count}_out]
      $far_net setSigType CLOCK
      set repeater [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] clock_repeater_$repeater_count]
      set load_names [lmap iterm $loads {[$iterm getInst] getName}]
      unset_dont_touch [concat $load_names [list [$net getName]]]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $far_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $far_net
      $repeater setLocation [expr {round($driver_x + $share * ($centre_x - $driver_x))}] \
                            [expr {round($driver_y + $share * ($centre_y - $driver_y))}]
      $repeater setPlacementStatus PLACED
      assign_ndr -ndr clock_trunk -net [$far_net getName]
      set_dont_touch [concat $load_names [list [$net getName] [$far_net getName] [$repeater getName]]]
      puts [format "eco: %s drives %d loads through %s, %.3f ns edge before" \
              $name [llength $loads] [$repeater getName] $worst]
      incr repeaters
      incr repeater_count
    }
  }
  puts "eco: $repeaters far branch repeaters"

  # ---------------------------------------------------------------- repair
  # The routes stay open in one incremental session, so only the nets that
  # the repair touches are routed again.
  global_route -start_incremental

  # Routed wires move the taps apart again. Only taps that would stretch
  # the skew get one delay cell each, up to 0.25 ns below the latest tap,
  # which leaves room for the trees' own skew within 0.5 ns. A cell at the
  # end of a long wire adds more than planned, and every one adds to the
  # insertion delay.
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_*_buffer [$inst getName]]} {
      lappend taps [list $inst [leaf_pins [[$inst findITerm X] getNet]]]
    }
  }
  foreach gate [port_gates $block] {
    lappend taps [list $gate [leaf_pins [tap_output_net $gate]]]
  }
  if {[llength $taps] == 0} {
    error "eco: no clock taps"
  }
  set latencies {}
  foreach tap $taps {
    lappend latencies [latest_leaf [lindex $tap 1]]
  }

  # In shift mode scan_clk reaches the core tree through the merge and the
  # APB tree through its own mux. The latest arrival on each is taken with
  # the scan mode held for a moment, before any cut. Antenna diodes on the
  # chain's nets are no loads.
  set apb_mux u_clkrst.u_apb_scan_mux.u_mux
  set apb_delays {}
  set apb_net [[[$block findInst $apb_mux] findITerm X] getNet]
  while {1} {
    set loads {}
    foreach iterm [$apb_net getITerms] {
      if {![$iterm isOutputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match apb_clock_delay* [[lindex $loads 0] getName]]} {
      break
    }
    lappend apb_delays [[lindex $loads 0] getName]
    set apb_net [[[lindex $loads 0] findITerm X] getNet]
  }
  set apb_leaves [leaf_pins $apb_net]
  set_case_analysis 1 [get_ports scan_mode]
  set core_shift -Inf
  foreach tap $taps {
    set core_shift [expr {max($core_shift, [latest_leaf [lindex $tap 1]])}]
  }
  set apb_shift [latest_leaf $apb_leaves]
  set_case_analysis 0 [get_ports scan_mode]
  set core_latest_before [tcl::mathfunc::max {*}$latencies]
  # A delay cell from the tree stage comes out slower after routing than
  # planned, most at the far end of a long wire, and a cell shared by a gate
  # or a branch delays every tap below it. Each tap's natural latency is its
  # latency less all delay cells on its path, and the latest of these is the
  # target. Cells are made smaller or taken out from the root down.
  proc path_delay_cells {buffer} {
    set cells {}
    set iterm [$buffer findITerm [tap_input_pin $buffer]]
    while {1} {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [$driver getName] eq "u_clkrst.u_plan_mux.u_merge"} {
        return $cells
      }
      if {[string match clock_delay* [$driver getName]]} {
        lappend cells [$driver getName]
      }
      set master [[$driver getMaster] getName]
      set iterm [$driver findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]
    }
  }

  # A delay cell at the far end of a long wire also restores the slow edge
  # there, which the next cell takes over once the delay cell goes: about
  # half of the edge's excess over 0.3 ns, from the taps of the route stage.
  # A cell counts only with what its removal would save.
  proc cell_delay {name} {
    return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }

  proc removable_delay {name} {
    set edge [get_property [get_pins $name/A] slew_max_rise]
    return [expr {max(0.0, [cell_delay $name] - 0.5 * max(0.0, $edge - 0.3))}]
  }

  set delay_taps [dict create]
  set naturals {}
  set tap_index 0
  foreach tap $taps latency $latencies {
    set shared 0.0
    foreach name [path_delay_cells [lindex $tap 0]] {
      dict lappend delay_taps $name $tap_index
      set shared [expr {$shared + [removable_delay $name]}]
    }
    lappend naturals [expr {$latency - $shared}]
    incr tap_index
  }
  set natural [tcl::mathfunc::max {*}$naturals]
  set excesses [lmap latency $latencies {expr {$latency - $natural}}]

  set order {}
  foreach name [dict keys $delay_taps] {
    lappend order [list $name [get_property [get_pins $name/A] arrival_max_rise]]
  }
  set undershoot 0.45
  set shrunk 0
  set removed_cells 0
  set rerouted_nets {}
  foreach item [lsort -real -index 1 $order] {
    set name [lindex $item 0]
    set members [dict get $delay_taps $name]
    set room Inf
    set latest -Inf
    foreach member $members {
      set room   [expr {min($room, [lindex $excesses $member])}]
      set latest [expr {max($latest, [lindex $excesses $member])}]
    }
    if {$latest < 0.02} {
      continue
    }

    # The step that brings the latest tap below nearest to the target: a
    # smaller cell in proportion to its planned delay, or none. No tap may
    # end more than undershoot below the target, since taps far below the
    # latest are padded again further down.
    lassign [choose_cut $name $latest [expr {$room + $undershoot}]] choice cut
    if {$choice eq ""} {
      continue
    }
    if {[apply_cut $name $choice]} {
      incr removed_cells
    }
    foreach member $members {
      lset excesses $member [expr {[lindex $excesses $member] - $cut}]
    }
    incr shrunk
  }
  # A net that lost its delay cell has no extracted wire until it is routed
  # again, so the latencies are predicted from the cuts.
  set latencies [lmap excess $excesses {expr {$natural + $excess}}]
  puts [format "eco: %d delay cells made smaller, %d of them taken out, target %.3f ns" $shrunk $removed_cells $natural]

  set latest [tcl::mathfunc::max {*}$latencies]
  set target [expr {$latest - 0.25}]
  set padded 0
  foreach tap $taps latency $latencies {
    set deficit [expr {$target - $latency}]
    if {$deficit >= 0.2} {
      set buffer [lindex $tap 0]
      set pin    [tap_input_pin $buffer]
      set input  [[$buffer findITerm $pin] getNet]
      unset_dont_touch [list [$buffer getName] [$input getName]]
      set delay [add_delay $deficit [string map {\\ {}} [$buffer getName]]/$pin]
      set_dont_touch [list [$buffer getName] [$input getName] [$delay getName]]
      incr padded
    }
  }
  puts [format "eco: tap latencies %.3f to %.3f ns, %d taps padded" \
          [tcl::mathfunc::min {*}$latencies] $latest $padded]

  # The port registers of both trees must see scan_clk together, so the
  # delay ahead of the APB tree comes down as far as its latest register
  # in shift mode is later than the core's, the core's cuts above counted.
  if {$round >= 2} {
    set core_drop [expr {$core_latest_before - [tcl::mathfunc::max {*}$latencies]}]
    set apb_excess [expr {$apb_shift - ($core_shift - $core_drop)}]
    foreach name $apb_delays {
      if {$apb_excess < 0.05} {
        break
      }
      lassign [choose_cut $name $apb_excess [expr {$apb_excess + 0.2}]] choice cut
      if {$choice ne ""} {
        apply_cut $name $choice
        set apb_excess [expr {$apb_excess - $cut}]
      }
    }
    puts [format "eco: APB tree %.3f ns later than the core tree in shift mode, %d delay cells ahead of it" \
            $apb_excess [llength $apb_delays]]
  }

  # New wires are estimated until they are routed and extracted, so setup
  # keeps a small margin.
  # The scan enable switches in shift mode, where its nets must meet the
  # slew limit, yet the functional modes hold it constant, which hides
  # their slew. Its case analysis is lifted for the electrical repair.
  if {$round >= 2} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
  }

  # A buffer or inverter whose wire the router took far round its pins' box
  # gets the largest of its kind after repair, which sizes against the wire
  # it estimates.
  # So does one whose loads see an edge slower than repeat_slew, since
  # sign-off reads such wires heavier than the flow does.
  if {$round >= 2} {
    set upsized 0
    set slow 0
    set large [$db findMaster sky130_fd_sc_hd__buf_16]
    set large_inverter [$db findMaster sky130_fd_sc_hd__inv_16]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set driver_master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {[regexp {__(clk)?buf_(1|2|4|6|8|12)$} $driver_master]} {
        set larger $large
      } elseif {[regexp {__inv_(1|2|4|6|8|12)$} $driver_master]} {
        set larger $large_inverter
      } else {
        continue
      }
      if {[regexp {^(clk|clock_|apb_clock)} [[$driver getInst] getName]]} {
        continue
      }
      set far [far_routed $net]
      if {!$far} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[get_property [get_pins $pin] slew_max] > $repeat_slew} {
              set far 1
              incr slow
              break
            }
          }
        }
      }
      if {$far} {
        [$driver getInst] swapMaster $larger
        incr upsized
      }
    }
    puts "eco: $upsized drivers of far-routed or slow wires made larger, $slow of them for slew"
  }

  # A tie cell comes in one size and has no drive to speak of, so a tie net
  # whose loads see an edge slower than repeat_slew is split: the loads are
  # grouped in squares of tie_span, the tie cell moves to the centre of the
  # first group, and every other group gets a tie cell of its own at its
  # centre.
  set tie_span 300.0
  if {$round >= 2} {
    set split_nets 0
    set new_ties 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set worst 0.0
      set groups [dict create]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [list [expr {int($x / 1000.0 / $tie_span)}] [expr {int($y / 1000.0 / $tie_span)}]] $iterm
      }
      if {$worst <= $repeat_slew} {
        continue
      }
      set tie_master [[$driver getInst] getMaster]
      set tie_pin [[$driver getMTerm] getName]
      set first 1
      foreach {key loads} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        if {$first} {
          set tie [$driver getInst]
          $tie setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
          $tie setPlacementStatus PLACED
          dict unset standing [$tie getName]
          set first 0
          continue
        }
        set tie_net [odb::dbNet_create $block tie_split_${new_ties}_net]
        set tie [odb::dbInst_create $block $tie_master tie_split_$new_ties]
        [$tie findITerm $tie_pin] connect $tie_net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $tie_net
        }
        $tie setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
        $tie setPlacementStatus PLACED
        lappend rerouted_nets $tie_net
        incr new_ties
      }
      lappend rerouted_nets $net
      puts [format "eco: tie net %s split into %d groups, %.3f ns edge before" [$net getName] [dict size $groups] $worst]
      incr split_nets
    }
    puts "eco: $split_nets tie nets split, $new_ties tie cells added"
  }


  foreach name [dict keys $standing] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] eq [lindex [dict get $standing $name] 0]} {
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

  # A signal wire that the router took far round its pins' box keeps the
  # slew that repair sizes against too slow, so it is routed afresh.
  set detours 0
  if {$round >= 2} {
    foreach net [$block getNets] {
      if {[far_routed $net]} {
        dict set touched [$net getName] $net
        incr detours
      }
    }
  }
  puts "eco: $detours signal wires far round their pins"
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
  if {$round == $eco_rounds} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc [stage_file drc.rpt] -verbose 1
  }
}

check_antennas -report_file [stage_file antenna.rpt]

write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]

# ---------------------------------------------------------------- result
read_extracted_wires after {ss ff}
report_corner_slack "eco after"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file electrical_after.rpt]
