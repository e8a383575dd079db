# ============================================================================
# reset_tree.tcl : buffered distribution of the synchronized resets
# ============================================================================

# The output of a reset synchronizer's bypass mux drives every reset pin of
# its domain. The flow gives it a tree: leaf buffers over clusters of at
# most reset_leaf_fanout pins, upper levels over at most reset_fanout
# buffers each, all at the centres of what they drive, and one buffer
# beside the mux into the top of the tree. The nets are kept from repair,
# which would chain buffers along them again.
set reset_master      sky130_fd_sc_hd__buf_16
set reset_leaf_fanout 32
set reset_fanout      4

proc reset_pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc reset_place {inst xy} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [free_point {*}$xy] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Clusters of at most size items, each a dict with a centre, by k-means
# with clusters over the size split again.
proc reset_groups {items size} {
  set points [lmap item $items {dict get $item centre}]
  lassign [cluster $points [expr {int(ceil([llength $items] / double($size)))}]] centres members
  set groups {}
  foreach centre $centres {
    lappend groups {}
  }
  foreach item $items member $members {
    lset groups $member [concat [lindex $groups $member] [list $item]]
  }
  set result {}
  foreach group $groups {
    if {[llength $group] == 0} {
      continue
    }
    if {[llength $group] > $size && [llength $group] == [llength $items]} {
      # Where k-means finds no split, halves keep the recursion finite.
      set half [expr {[llength $group] / 2}]
      lappend result {*}[reset_groups [lrange $group 0 [expr {$half - 1}]] $size]
      lappend result {*}[reset_groups [lrange $group $half end] $size]
    } elseif {[llength $group] > $size} {
      lappend result {*}[reset_groups $group $size]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc centre_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    lassign [dict get $item centre] item_x item_y
    set x [expr {$x + $item_x / [llength $items]}]
    set y [expr {$y + $item_y / [llength $items]}]
  }
  return [list $x $y]
}

proc build_reset_tree {mux prefix} {
  global reset_master reset_leaf_fanout reset_fanout
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $reset_master]
  set mux_inst [$block findInst $mux]
  if {$mux_inst eq "NULL"} {
    error "reset_tree: no instance $mux"
  }
  set root_net [[$mux_inst findITerm X] getNet]

  # Buffers and inverter pairs that synthesis put on the net go; every
  # pin behind them must see the reset uninverted.
  set sinks {}
  set removed 0
  set pending [list [list $root_net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|inv)_[0-9]+$} $cell]} {
        set inversion [string match *inv* $cell]
        set output [$inst findITerm [expr {$inversion ? "Y" : "X"}]]
        lappend pending [list [$output getNet] [expr {$inverted ^ $inversion}]]
        continue
      }
      if {$inverted} {
        error "reset_tree: [$inst getName]/[[$iterm getMTerm] getName] takes $mux inverted"
      }
      lappend sinks $iterm
    }
    if {$net ne $root_net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }

  # Leaves, then upper levels until one buffer remains.
  set items {}
  foreach iterm $sinks {
    lappend items [dict create centre [reset_pin_xy $iterm] pins [list $iterm]]
  }
  set levels {}
  set groups [reset_groups $items $reset_leaf_fanout]
  while {1} {
    set level [llength $levels]
    set nodes {}
    set index 0
    foreach group $groups {
      set centre [centre_of $group]
      set name ${prefix}_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block ${name}_out]
      [$inst findITerm X] connect $net
      foreach item $group {
        foreach pin [dict get $item pins] {
          $pin connect $net
        }
      }
      reset_place $inst $centre
      lappend nodes [dict create centre $centre pins [list [$inst findITerm A]] inst $inst net $net]
      incr index
    }
    lappend levels $nodes
    if {[llength $nodes] == 1} {
      break
    }
    set groups [reset_groups $nodes $reset_fanout]
  }

  # The buffer beside the mux drives the top of the tree.
  set top [lindex $levels end 0]
  set entry [odb::dbInst_create $block $master ${prefix}_entry]
  set entry_net [odb::dbNet_create $block ${prefix}_entry_out]
  [$entry findITerm A] connect $root_net
  [$entry findITerm X] connect $entry_net
  [[dict get $top inst] findITerm A] connect $entry_net
  reset_place $entry [reset_pin_xy [$mux_inst findITerm X]]

  set kept [list [$root_net getName] [$entry_net getName]]
  set cells [list [$entry getName]]
  foreach nodes $levels {
    foreach node $nodes {
      lappend kept [[dict get $node net] getName]
      lappend cells [[dict get $node inst] getName]
    }
  }
  set_dont_touch $kept
  set_dont_touch $cells

  set counts [lmap nodes [lreverse $levels] {llength $nodes}]
  puts [format "reset_tree: %s drives %d pins through %d levels (%s buffers from the top), %d old buffers removed" \
          $mux [llength $sinks] [expr {[llength $levels] + 1}] [join [concat 1 $counts] ", "] $removed]
}
