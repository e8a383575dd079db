# ============================================================================
# spares.tcl : spare cell clusters over the open regions
# ============================================================================

# Each cluster holds what a late metal fix of this design may need. Its
# inputs are tied low through the cluster's own tie cell, and its outputs
# stay open. The clusters stand on a square grid over the core, off the
# macros and their pin-access strips, with the pitch chosen so that the
# clusters take spare_share of the cell area.
set spare_kinds {
  dfrtp_1 2
  mux2_1  2
  nand2_1 2
  nor2_1  2
  a21oi_1 2
  xor2_1  1
  inv_2   2
  buf_2   2
  dlclkp_1 1
}
set spare_share 0.01
set spare_clearance 40.0

proc place_spares {} {
  global spare_kinds spare_share spare_clearance spare_prefix obstacles core_box
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDefUnits]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set tie [$db findMaster sky130_fd_sc_hd__conb_1]
  set cluster_area [expr {[$tie getWidth] * [$tie getHeight] / double($dbu * $dbu)}]
  foreach {kind count} $spare_kinds {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Free area on a fine grid, then the pitch that gives the share.
  read_obstacles $spare_clearance
  lassign $core_box x0 y0 x1 y1
  set free 0
  for {set x [expr {$x0 + 5.0}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
    for {set y [expr {$y0 + 5.0}]} {$y < $y1} {set y [expr {$y + 10.0}]} {
      if {![blocked $x $y]} {
        incr free
      }
    }
  }
  # The grid's own count of free points sets the pitch.
  set wanted [expr {$spare_share * $cell_area / $cluster_area}]
  set pitch [expr {sqrt($free * 100.0 / $wanted)}]
  while {1} {
    set points {}
    for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
      for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
        if {![blocked $x $y]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] <= $wanted} {
      break
    }
    set pitch [expr {$pitch * 1.02}]
  }

  set clusters 0
  foreach point $points {
    lassign $point x y
    set name ${spare_prefix}${clusters}
    set tie_inst [odb::dbInst_create $block $tie ${name}_tie]
    set tie_net  [odb::dbNet_create $block ${name}_low]
    [$tie_inst findITerm LO] connect $tie_net
    $tie_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie_inst setPlacementStatus PLACED
    set cells [list [$tie_inst getName]]
    foreach {kind count} $spare_kinds {
      set master [$db findMaster sky130_fd_sc_hd__$kind]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend cells [$inst getName]
      }
    }
    set_dont_touch $cells
    set_dont_touch [list [$tie_net getName]]
    incr clusters
  }
  puts [format "spares: %d clusters of %.1f um2 at a pitch of %.0f um, %.0f um2 against %.0f um2 of cells" \
          $clusters $cluster_area $pitch [expr {$clusters * $cluster_area}] $cell_area]
}
