# ============================================================================
# place.tcl : illampu_bf timing-driven placement at the ais clock
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
source $::env(FLOW_DIR)/clusters.tcl
source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/spares.tcl

read_libraries
read_db $::env(INPUT_DB)
read_mode_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

pad_npc_cells

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density \
  -random_seed $place_seed

# ---------------------------------------------------------------- scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# The capped strips steer global placement alone. Fixed taps under them
# would fail the legality check, so the caps go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ---------------------------------------------------------------- reset trees
read_obstacles 4.0
build_reset_tree u_clkrst.u_core_reset.u_bypass core_reset
build_reset_tree u_clkrst.u_apb_reset.u_bypass apb_reset

# ---------------------------------------------------------------- spare cells
# The chains are stitched by now, so no spare flop joins one.
place_spares

# ---------------------------------------------------------------- memory port gates
# Each port gate stands just outside its macro at the port's clock pin, so
# that the gated clock wire stays short and the enable and scan enable nets
# are repaired to where the gate will stay.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set gate_offset 4.0
set moved 0
foreach gate [port_gates $block] {
  set pin [macro_clock_pin $gate]
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]
  set edges [list \
    [expr {$x - [$box xMin]}] [list -1 0] \
    [expr {[$box xMax] - $x}] [list 1 0] \
    [expr {$y - [$box yMin]}] [list 0 -1] \
    [expr {[$box yMax] - $y}] [list 0 1]]
  set nearest Inf
  foreach {distance direction} $edges {
    if {$distance < $nearest} {
      set nearest $distance
      lassign $direction dx dy
    }
  }
  set master [$gate getMaster]
  set x [expr {$dx < 0 ? [$box xMin] - $gate_offset * $dbu - [$master getWidth] : ($dx > 0 ? [$box xMax] + $gate_offset * $dbu : $x)}]
  set y [expr {$dy < 0 ? [$box yMin] - $gate_offset * $dbu - [$master getHeight] : ($dy > 0 ? [$box yMax] + $gate_offset * $dbu : $y)}]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  incr moved
}
puts "place: $moved memory port gates beside their clock pins"

# ---------------------------------------------------------------- electrical repair
# The scan enable sits under case analysis in the functional modes, yet
# still needs its buffer tree.
# Every switching port gets its own buffer, so the loads inside see the
# same driver whatever the SoC puts outside.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports

# ---------------------------------------------------------------- legalization
detailed_placement
check_placement -verbose -report_file_name [stage_file check_placement.rpt]

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]
