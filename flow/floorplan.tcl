# ============================================================================
# floorplan.tcl : illampu_bf outline, macros, keep-out, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_layout_views
read_libraries
read_verilog $::env(NETLIST_FILE)
link_design illampu_bf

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

# ---------------------------------------------------------------- outline
initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core      [$block getCoreArea]
set core_x0   [microns [$core xMin]]
set core_y0   [microns [$core yMin]]
set core_x1   [microns [$core xMax]]
set core_y1   [microns [$core yMax]]

# ---------------------------------------------------------------- scan flops
# Flops become scan flops before the outline is judged, since the plan's
# density counts them.
source $::env(FLOW_DIR)/scan_swap.tcl

# Constraints come after the swap, which replaces the flop instances.
read_mode_constraints $::env(SDC_FILE)

# ---------------------------------------------------------------- macros by query
set sram      [[ord::get_db] findMaster $sram_master]
set macro_w   [microns [$sram getWidth]]
set macro_h   [microns [$sram getHeight]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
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

# ---------------------------------------------------------------- rows of macros
# Top edges lie on the routing-grid positions; rows 1 and 4 keep a pin
# strip to the core edge, and row 3 takes the middle of what rows 2 and 4
# leave, with any odd step given to the write strip below it.
proc top_above {y} {
  global macro_top_pitch macro_top_offset
  return [expr {ceil(($y - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
}

proc top_below {y} {
  global macro_top_pitch macro_top_offset
  return [expr {floor(($y - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
}

set row1_top  [top_above [expr {$core_y0 + $strip_width + $macro_h}]]
set row2_top  [top_above [expr {$row1_top + $lane_channel + $macro_h}]]
set row4_top  [top_below [expr {$core_y1 - $strip_width}]]
set spare     [expr {$row4_top - $row2_top - 2 * $macro_h}]
set row3_top  [top_above [expr {$row2_top + $macro_h + $spare / 2.0}]]

foreach row {1 2 3 4} {
  set row_bottom($row) [expr {[set row${row}_top] - $macro_h}]
}
set write_strip   [expr {$row_bottom(3) - $row2_top}]
set read_channel  [expr {$row_bottom(4) - $row3_top}]
set lane_height   [expr {$row_bottom(2) - $row1_top}]
if {$write_strip < $row_channel_min || $read_channel < $row_channel_min} {
  error "floorplan: row channels of [format %.1f $write_strip] and [format %.1f $read_channel] um,\
         under $row_channel_min um"
}

# Columns start on the site grid.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc on_sites {x} {
  global core_x0 site_width
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [on_sites [expr {$core_x0 + $west_gap + $column * ($macro_w + $column_gap)}]]
}
set east_x0 [expr {$column_x(3) + $macro_w}]

proc place_at {inst column row orient} {
  global column_x row_bottom
  set x [to_dbu $column_x($column)]
  set y [to_dbu $row_bottom($row)]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus "FIRM"
}

# Rows 1 and 2 turn their read ports (port 1) into the lane channel, row 3
# faces its write ports down into the write strip, and the second
# covariance bank in row 4 faces its read ports down into the read channel.
foreach inst $weights {
  if {![regexp {lane[^0-9]*([0-9]+)} [plain_name $inst] -> lane]} {
    error "floorplan: no lane index in [plain_name $inst]"
  }
  if {$lane < 4} {
    place_at $inst $lane 1 R0
  } elseif {$lane < 8} {
    place_at $inst [expr {$lane - 4}] 2 MX
  } else {
    place_at $inst 1 4 MX
  }
}
place_at [lindex $windows 0] 0 3 R0
place_at [lindex $banks 0]   1 3 R0
place_at [lindex $banks 1]   2 3 R0
place_at [lindex $banks 2]   2 4 MX
place_at [lindex $banks 3]   3 4 MX
place_at [lindex $states 0]  3 3 R0

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "floorplan: %-48s %-4s at %9.3f %9.3f" [plain_name $inst] [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]]]
}

# ---------------------------------------------------------------- keep-out
# The clock synthesizer owns the north-west corner: no cells, no wires of
# any layer and no grid.
set keepout [list 0 [expr {$die_height - $keepout_size}] $keepout_size $die_height]
create_blockage -region $keepout
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [to_dbu [lindex $keepout 0]] [to_dbu [lindex $keepout 1]] [to_dbu [lindex $keepout 2]] [to_dbu [lindex $keepout 3]]
}

# Rows reaching into the keep-out keep only their part east of it.
set keepout_x1 [lindex $keepout 2]
set keepout_y0 [lindex $keepout 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $keepout_y0 || [microns [$box xMin]] >= $keepout_x1} {
    continue
  }
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set name    [$row getName]
  set x_right [expr {max([$box xMin], [to_dbu $keepout_x1])}]
  set x_right [expr {[$box xMin] + int(ceil(double($x_right - [$box xMin]) / $spacing)) * $spacing}]
  set sites   [expr {([$box xMax] - $x_right) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites * $spacing >= [to_dbu $row_min_width]} {
    odb::dbRow_create $block $name $site $x_right [$box yMin] $orient HORIZONTAL $sites $spacing
  }
}

# ---------------------------------------------------------------- regions
# Open regions take the logic at the target density; strips and channels
# beside macro pins are capped.
set regions [list \
  lane_channel [list $core_x0 $row1_top $east_x0 $row_bottom(2)] \
  slot         [list $keepout_x1 $row_bottom(4) $column_x(2) $core_y1] \
  east_column  [list $east_x0 $core_y0 $core_x1 $core_y1]]
set strips [list \
  south_strip  [list $core_x0 $core_y0 $east_x0 $row_bottom(1)] \
  write_strip  [list $core_x0 $row2_top $east_x0 $row_bottom(3)] \
  read_channel [list $core_x0 $row3_top $east_x0 $row_bottom(4)] \
  north_strip  [list $column_x(2) $row4_top $east_x0 $core_y1] \
  west_gap     [list $core_x0 $row1_top $column_x(0) $row3_top]]
if {$lane_count == 9} {
  lset regions 3 [list $keepout_x1 $row_bottom(4) $column_x(1) $core_y1]
}

foreach {name box} $strips {
  create_blockage -region $box -max_density $strip_max_density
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

# Cell area against the open regions, macros and strips excluded.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set open_area 0.0
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set open_area [expr {$open_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set density [expr {$cell_area / $open_area}]
puts [format "floorplan: outline %.1f x %.1f um, %d lanes" $die_width $die_height $lane_count]
puts [format "floorplan: lane channel %.2f um, write strip %.2f um, read channel %.2f um" \
        $lane_height $write_strip $read_channel]
puts [format "floorplan: cell area %.0f um2 over %.0f um2 open, density %.3f (target %.2f)" \
        $cell_area $open_area $density $target_density]
puts [format "floorplan: at the target density the cells need %.0f um2" [expr {$cell_area / $target_density}]]
if {$density > $density_limit} {
  error [format "floorplan: density %.3f over the limit %.2f, the outline is too small" $density $density_limit]
} elseif {$density > $target_density} {
  puts [format "floorplan: density %.3f is over the target %.2f" $density $target_density]
}

# ---------------------------------------------------------------- pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc spread_pins {names layer x0 y0 x1 y1} {
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 0.5) / $count}]
    place_pin -pin_name [lindex $names $index] -layer $layer -force_to_die_boundary \
      -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
}

set west  [ports_matching $west_pins]
set east  [ports_matching $east_pins]
set north [ports_matching $north_pins]
set south [ports_matching $south_pins]
set clocks [ports_matching $keepout_pins]

set placed [concat $west $east $north $south $clocks]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "floorplan: port [get_full_name $port] has no side"
  }
}

spread_pins $west  $pin_layer_horizontal 0 $row1_top 0 $row_bottom(2)
spread_pins $east  $pin_layer_horizontal $die_width $row_bottom(3) $die_width $row3_top
spread_pins $north $pin_layer_vertical $keepout_x1 $die_height $column_x(2) $die_height
spread_pins $south $pin_layer_vertical $core_x0 0 $east_x0 0

# Clock inputs sit on the keep-out's east face, inside the die.
set clock_y [expr {$keepout_y0 + $keepout_size / 2.0}]
foreach port $clocks {
  place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size {2.0 0.3} \
    -location [list [expr {$keepout_x1 + 2.0}] $clock_y]
  set clock_y [expr {$clock_y + $clock_pin_spacing}]
}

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

# ---------------------------------------------------------------- save
report_design_area
write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]
