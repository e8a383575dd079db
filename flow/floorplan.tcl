# ============================================================================
# floorplan.tcl : illampu_bf outline, macros, keep-out, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_layout_views
read_libraries
read_verilog $::env(NETLIST_FILE)
link_design illampu_bf

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ---------------------------------------------------------------- scan flops
# Flops become scan flops before the outline is sized, since the target
# density counts them.
source $::env(FLOW_DIR)/scan_swap.tcl

# Constraints come after the swap, which replaces the flop instances.
read_mode_constraints $::env(SDC_FILE)

# ---------------------------------------------------------------- macros by query
set sram    [$db findMaster $sram_master]
set macro_w [microns [$sram getWidth]]
set macro_h [microns [$sram getHeight]]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend macros $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

proc macros_matching {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $found]
}

set weights    [macros_matching $weight_pattern]
set windows    [macros_matching $window_pattern]
set banks      [macros_matching $covariance_pattern]
set states     [macros_matching $burst_pattern]
set lane_count [llength $weights]

if {[llength $windows] != 1 || [llength $banks] != 4 || [llength $states] != 1} {
  error "floorplan: expected 1 window, 4 covariance and 1 burst macro, found\
         [llength $windows], [llength $banks] and [llength $states]"
}
if {$lane_count < 3 || $lane_count > 9} {
  error "floorplan: $lane_count weight macros, outside LANES 3 to 9"
}
if {[llength $macros] != $lane_count + 6} {
  error "floorplan: [llength $macros] macros, of which only [expr {$lane_count + 6}] are known"
}

# ---------------------------------------------------------------- macro grid
# Up to three lanes fill one weight row under the lane channel. More lanes
# take a second row over it, turned to face the channel too, and the
# columns grow to hold them.
set weight_rows    [expr {$lane_count <= 3 ? 1 : 2}]
set south_weights  [expr {int(ceil(double($lane_count) / $weight_rows))}]
set column_count   [expr {max(3, $south_weights)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    set site_width [microns [$site getWidth]]
    break
  }
}

proc top_above {y} {
  global macro_top_pitch macro_top_offset
  return [expr {ceil(($y - $macro_top_offset) / $macro_top_pitch - 1e-9) * $macro_top_pitch + $macro_top_offset}]
}

proc top_below {y} {
  global macro_top_pitch macro_top_offset
  return [expr {floor(($y - $macro_top_offset) / $macro_top_pitch + 1e-9) * $macro_top_pitch + $macro_top_offset}]
}

proc on_sites {x} {
  global core_margin_x site_width
  return [expr {$core_margin_x + round(($x - $core_margin_x) / $site_width) * $site_width}]
}

# ---------------------------------------------------------------- turned ring
# Turned by R90, an SRAM's met4 rings run east-west at its x offsets. The
# outer VPWR and VGND rings must sit one strap pitch step apart.
proc outer_ring {pin} {
  global sram
  set outer ""
  foreach mpin [[$sram findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4" && ($outer eq "" || [$box xMin] > [lindex $outer 0])} {
        set outer [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$outer eq ""} {
    error "floorplan: no met4 ring on $pin of the SRAM"
  }
  return [microns [expr {([lindex $outer 0] + [lindex $outer 1]) / 2.0}]]
}
set turned_ring  [outer_ring vccd1]
set ground_ring  [outer_ring vssd1]
if {abs($ground_ring - $turned_ring - $strap_width - $met5_spacing) > 0.01} {
  error [format "floorplan: SRAM rings %.3f um apart, met5 pairs %.3f um" \
           [expr {$ground_ring - $turned_ring}] [expr {$strap_width + $met5_spacing}]]
}

# Every position of the layout follows from the die height. Rows are named
# by what they hold: weights (and upper weights), middle (WIN, COV0, COV1)
# and top (COV2, COV3 east of the keep-out).
proc layout_for {height} {
  global die_aspect core_margin_x core_margin_y macro_w macro_h strip_width lane_channel \
         write_channel west_gap column_gap column_count weight_rows keepout_size \
         met5_offset met5_pitch turned_ring
  set g(die_w)  [expr {$die_aspect * $height}]
  set g(die_h)  $height
  set g(x0)     $core_margin_x
  set g(y0)     $core_margin_y
  set g(x1)     [expr {$g(die_w) - $core_margin_x}]
  set g(y1)     [expr {$height - $core_margin_y}]

  set g(top,weights) [top_above [expr {$g(y0) + $strip_width + $macro_h}]]
  set channel_top    [top_above [expr {$g(top,weights) + $lane_channel + $macro_h}]]
  if {$weight_rows == 2} {
    set g(top,upper)  $channel_top
    set g(top,middle) [top_above [expr {$g(top,upper) + $write_channel + $macro_h}]]
  } else {
    set g(top,middle) $channel_top
  }
  set g(top,top) [top_below [expr {$g(y1) - $strip_width}]]
  foreach row [array names g top,*] {
    set g(bottom,[lindex [split $row ,] 1]) [expr {$g($row) - $macro_h}]
  }
  set g(lane_top) [expr {$weight_rows == 2 ? $g(bottom,upper) : $g(bottom,middle)}]

  for {set column 0} {$column < $column_count} {incr column} {
    set g(column,$column) [on_sites [expr {$g(x0) + $west_gap + $column * ($macro_w + $column_gap)}]]
  }
  set g(east_x0) [expr {$g(column,[expr {$column_count - 1}]) + $macro_w}]

  # BURST stands turned (R90) at the foot of the east column: its read port
  # faces west to the burst detector, its write port east to a strip. Its
  # far VPWR ring lies on a VPWR strap of met5.
  set g(burst_x1) [expr {$g(x1) - $strip_width}]
  set g(burst_x0) [expr {$g(burst_x1) - $macro_h}]
  set strap_base [expr {$g(y0) + $met5_offset - $turned_ring}]
  set g(burst_y0) [expr {$strap_base + ceil(($g(y0) + $strip_width - $strap_base) / $met5_pitch) * $met5_pitch}]
  set g(burst_top) [expr {$g(burst_y0) + $macro_w}]
  set g(keepout_x1) $keepout_size
  set g(keepout_y0) [expr {$height - $keepout_size}]
  return [array get g]
}

# Open regions take the logic, strips and gaps beside macro pins are capped.
proc regions_for {layout_list} {
  global macro_w column_count weight_rows south_weights lane_count
  array set g $layout_list
  set last [expr {$column_count - 1}]
  set g(cov_x1) [expr {$column_count > 3 ? $g(column,2) + $macro_w : $g(east_x0)}]
  set open [list \
    lane_channel [list $g(x0) $g(top,weights) $g(east_x0) $g(lane_top)] \
    cov_channel  [list $g(x0) $g(top,middle) $g(cov_x1) $g(bottom,top)] \
    slot         [list $g(keepout_x1) $g(bottom,top) $g(column,1) $g(y1)] \
    east_column  [list $g(east_x0) $g(burst_top) $g(x1) $g(y1)] \
    burst_side   [list $g(east_x0) $g(y0) $g(burst_x0) $g(burst_top)]]
  if {$weight_rows == 2} {
    lappend open write_channel [list $g(x0) $g(top,upper) $g(east_x0) $g(bottom,middle)]
  }
  if {$column_count > 3} {
    lappend open free_columns [list [expr {$g(column,2) + $macro_w}] $g(bottom,middle) $g(east_x0) $g(y1)]
  }

  set strips [list \
    south_strip [list $g(x0) $g(y0) $g(east_x0) $g(bottom,weights)] \
    north_strip [list $g(column,1) $g(top,top) [expr {$g(column,2) + $macro_w}] $g(y1)] \
    burst_south [list $g(burst_x0) $g(y0) $g(x1) $g(burst_y0)] \
    burst_east  [list $g(burst_x1) $g(burst_y0) $g(x1) $g(burst_top)]]

  # Column gaps of each row, and empty weight slots, which are open.
  set filled(weights) $south_weights
  set filled(upper)   [expr {$lane_count - $south_weights}]
  set filled(middle)  3
  set rows [expr {$weight_rows == 2 ? {weights upper middle} : {weights middle}}]
  foreach row $rows {
    lappend strips west_gap_$row [list $g(x0) $g(bottom,$row) $g(column,0) $g(top,$row)]
    for {set column 0} {$column < $last} {incr column} {
      if {$column + 1 < $filled($row)} {
        lappend strips gap_${row}_$column \
          [list [expr {$g(column,$column) + $macro_w}] $g(bottom,$row) $g(column,[expr {$column + 1}]) $g(top,$row)]
      }
    }
    if {$row ne "middle"} {
      for {set column $filled($row)} {$column < $column_count} {incr column} {
        set x0 [expr {$column == 0 ? $g(x0) : $g(column,[expr {$column - 1}]) + $macro_w}]
        lappend open free_${row}_$column [list $x0 $g(bottom,$row) [expr {$g(column,$column) + $macro_w}] $g(top,$row)]
      }
    }
  }
  lappend strips gap_top_1 [list [expr {$g(column,1) + $macro_w}] $g(bottom,top) $g(column,2) $g(top,top)]
  return [list $open $strips]
}

proc box_area {boxes} {
  set area 0.0
  foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# ---------------------------------------------------------------- outline
# The smallest 3:2 outline whose open regions take the cells at the target
# density, on whole pairs of rows.
set die_height $die_height_step
while 1 {
  array unset layout
  array set layout [layout_for $die_height]
  if {$layout(bottom,top) - $layout(top,middle) >= $row_channel_min
      && $layout(burst_x0) - $layout(east_x0) >= $east_logic_min} {
    lassign [regions_for [array get layout]] regions strips
    if {$cell_area / [box_area $regions] <= $target_density} {
      break
    }
  }
  set die_height [expr {$die_height + $die_height_step}]
  if {$die_aspect * $die_height * $die_height > $die_area_limit} {
    error [format "floorplan: %.0f um2 of cells need more than %.1f mm2 at %.2f" \
             $cell_area [expr {$die_area_limit / 1e6}] $target_density]
  }
}
set die_width [expr {$die_aspect * $die_height}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $layout(x0) $layout(y0) $layout(x1) $layout(y1)]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- macro placement
proc place_at {inst x y orient} {
  set x [to_dbu $x]
  set y [to_dbu $y]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus "FIRM"
}

proc place_in {inst column row orient} {
  global layout
  place_at $inst $layout(column,$column) $layout(bottom,$row) $orient
}

# The weight rows turn their read ports (port 1) to the lane channel. WIN
# turns its read port down to the sequencer, the covariance banks turn
# theirs to the covariance channel between them.
foreach inst $weights {
  if {![regexp {lane[^0-9]*([0-9]+)} [plain_name $inst] -> lane]} {
    error "floorplan: no lane index in [plain_name $inst]"
  }
  if {$lane < $south_weights} {
    place_in $inst $lane weights R0
  } else {
    place_in $inst [expr {$lane - $south_weights}] upper MX
  }
}
place_in [lindex $windows 0] 0 middle MX
place_in [lindex $banks 0]   1 middle R0
place_in [lindex $banks 1]   2 middle R0
place_in [lindex $banks 2]   1 top MX
place_in [lindex $banks 3]   2 top MX
place_at [lindex $states 0]  $layout(burst_x0) $layout(burst_y0) R90

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "floorplan: %-48s %-4s at %9.3f %9.3f" [plain_name $inst] [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]]]
}

# ---------------------------------------------------------------- keep-out
# The clock synthesizer owns the north-west corner: no cells, no wires of
# any layer and no grid.
set keepout [list 0 $layout(keepout_y0) $layout(keepout_x1) $die_height]
create_blockage -region $keepout
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keepout {to_dbu $value}]
}

# Rows reaching into the keep-out keep only their part east of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $layout(keepout_y0) || [microns [$box xMin]] >= $layout(keepout_x1)} {
    continue
  }
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set name    [$row getName]
  set x_right [expr {max([$box xMin], [to_dbu $layout(keepout_x1)])}]
  set x_right [expr {[$box xMin] + int(ceil(double($x_right - [$box xMin]) / $spacing)) * $spacing}]
  set sites   [expr {([$box xMax] - $x_right) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites * $spacing >= [to_dbu $row_min_width]} {
    odb::dbRow_create $block $name $site $x_right [$box yMin] $orient HORIZONTAL $sites $spacing
  }
}

# ---------------------------------------------------------------- regions
foreach {name box} $strips {
  set cap $strip_max_density
  foreach pattern $edge_strips {
    if {[string match $pattern $name]} {
      set cap $edge_strip_max_density
    }
  }
  create_blockage -region $box -max_density $cap
}

set region_file [open [stage_file regions.txt] w]
foreach {name box} $regions {
  puts $region_file [format "open %s %.3f %.3f %.3f %.3f" $name {*}$box]
}
foreach {name box} $strips {
  puts $region_file [format "strip %s %.3f %.3f %.3f %.3f" $name {*}$box]
}
puts $region_file [format "keepout keepout %.3f %.3f %.3f %.3f" {*}$keepout]
close $region_file

set open_area [box_area $regions]
set density   [expr {$cell_area / $open_area}]
puts [format "floorplan: outline %.2f x %.2f um (%.3f mm2), %d lanes in %d columns" \
        $die_width $die_height [expr {$die_width * $die_height / 1e6}] $lane_count $column_count]
puts [format "floorplan: lane channel %.2f um, covariance channel %.2f um, east column %.2f um" \
        [expr {$layout(lane_top) - $layout(top,weights)}] \
        [expr {$layout(bottom,top) - $layout(top,middle)}] [expr {$layout(x1) - $layout(east_x0)}]]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  puts [format "floorplan: open %-14s %8.2f x %8.2f um  %9.0f um2" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
          [expr {($x1 - $x0) * ($y1 - $y0)}]]
}
puts [format "floorplan: cell area %.0f um2 over %.0f um2 open, density %.3f (target %.2f)" \
        $cell_area $open_area $density $target_density]
if {$density > $density_limit} {
  error [format "floorplan: density %.3f over the limit %.2f" $density $density_limit]
}

# ---------------------------------------------------------------- pins
# Every port stands where the pin order puts it. Pins on a die edge are
# pushed onto it and onto a routing track.
set pin_file [open $::env(FLOW_DIR)/pin_order.txt]
set pin_lines [split [read $pin_file] \n]
close $pin_file

set pin_columns {port interface edge order layer offset inset width height}
set pin_rows {}
foreach line $pin_lines {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#" || $fields eq $pin_columns} {
    continue
  }
  if {[llength $fields] != [llength $pin_columns]} {
    error "floorplan: pin order line not understood: $line"
  }
  lappend pin_rows $fields
}

set placed {}
foreach row $pin_rows {
  lassign $row port interface edge order layer offset inset width height
  if {[get_ports -quiet $port] eq ""} {
    error "floorplan: pin order names $port, which is no port"
  }
  if {[lsearch -exact $placed $port] >= 0} {
    error "floorplan: pin order names $port twice"
  }
  set boundary -force_to_die_boundary
  switch $edge {
    west    { set location [list $inset $offset] }
    east    { set location [list [expr {$die_width - $inset}] $offset] }
    north   { set location [list $offset [expr {$die_height - $inset}]] }
    south   { set location [list $offset $inset] }
    keepout {
      set location [list [expr {$layout(keepout_x1) + $inset}] $offset]
      set boundary {}
    }
    default { error "floorplan: pin $port on an unknown edge $edge" }
  }
  place_pin -pin_name $port -layer $layer -pin_size [list $width $height] -location $location {*}$boundary
  lappend placed $port
}

foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "floorplan: port [get_full_name $port] is not in the pin order"
  }
}
puts "floorplan: [llength $placed] pins placed from the pin order"

# ---------------------------------------------------------------- taps and rows
# Rows under 14 um beside a macro get no tap, so they are removed.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $row_min_width

# ---------------------------------------------------------------- power grid
source $::env(FLOW_DIR)/pdn.tcl

# Both supplies must reach the turned memory through met5 alone.
set turned [lindex $states 0]
set turned_box [$turned getBBox]
foreach net_name [list $power_net $ground_net] {
  set counts [dict create via3 0 via4 0]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox xMax] < [$turned_box xMin] || [$sbox xMin] > [$turned_box xMax]
          || [$sbox yMax] < [$turned_box yMin] || [$sbox yMin] > [$turned_box yMax]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      switch [[$via getBottomLayer] getName] {
        met3 { dict incr counts via3 }
        met4 { dict incr counts via4 }
      }
    }
  }
  puts [format "floorplan: turned memory on %s: %d via4, %d via3" $net_name \
          [dict get $counts via4] [dict get $counts via3]]
  if {[dict get $counts via4] == 0 || [dict get $counts via3] > 0} {
    error "floorplan: the turned memory's $net_name ring is not fed by met5 alone"
  }
}

# ---------------------------------------------------------------- power sources
# Sign-off feeds the grid where its straps meet the die edges: met5 on the
# west and east edges, met4 on the south and north edges.
set sources [open [stage_file power_sources.toml] w]
puts $sources "# Generated by flow/floorplan.tcl: strap ends on the die edges."
puts $sources "\[power\]"
foreach net_name [list $power_net $ground_net] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set x_mid [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      set y_mid [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
      if {$layer eq "met5" && [$sbox xMin] == 0} {
        lappend points [format {["met5", 0.0, %.3f]} $y_mid]
      }
      if {$layer eq "met5" && [$sbox xMax] == [to_dbu $die_width]} {
        lappend points [format {["met5", %.3f, %.3f]} $die_width $y_mid]
      }
      if {$layer eq "met4" && [$sbox yMin] == 0} {
        lappend points [format {["met4", %.3f, 0.0]} $x_mid]
      }
      if {$layer eq "met4" && [$sbox yMax] == [to_dbu $die_height]} {
        lappend points [format {["met4", %.3f, %.3f]} $x_mid $die_height]
      }
    }
  }
  if {![llength $points]} {
    error "floorplan: no strap of $net_name reaches the die edge"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts [format "floorplan: %d feed points on %s" [llength $points] $net_name]
}
close $sources

# ---------------------------------------------------------------- save
report_design_area
write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]
