# ============================================================================
# clusters.tcl : k-means clusters of cell and pin locations
# ============================================================================

# Plain k-means on locations, seeded along the points sorted by x.
proc cluster {points count} {
  set count [expr {min($count, [llength $points])}]
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $count)}]] 0 1]
  }
  for {set pass 0} {$pass < 25} {incr pass} {
    set sums [lrepeat $count {0.0 0.0 0}]
    set members {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend members $best
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    }
    set centres {}
    foreach sum $sums {
      lassign $sum sx sy n
      lappend centres [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : {0.0 0.0}}]
    }
  }
  return [list $centres $members]
}

# ---------------------------------------------------------------- free points
# Macros with a halo and hard placement blockages, in microns.
proc read_obstacles {halo} {
  global obstacles core_box
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                              [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                     [expr {[$core xMax] / double($dbu) - 10.0}] [expr {[$core yMax] / double($dbu) - 10.0}]]
}

proc blocked {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The nearest point beside the obstacle under (x, y), or the point itself.
proc free_point {x y} {
  global obstacles core_box
  if {![blocked $x $y]} {
    return [list $x $y]
  }
  lassign $core_box kx0 ky0 kx1 ky1
  set best {}
  set best_distance Inf
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
      continue
    }
    foreach candidate [list [list [expr {$x0 - 2.0}] $y] [list [expr {$x1 + 2.0}] $y] \
                            [list $x [expr {$y0 - 2.0}]] [list $x [expr {$y1 + 2.0}]]] {
      lassign $candidate cx cy
      if {$cx < $kx0 || $cx > $kx1 || $cy < $ky0 || $cy > $ky1 || [blocked $cx $cy]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return [expr {$best eq "" ? [list $x $y] : $best}]
}
