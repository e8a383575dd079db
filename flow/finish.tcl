# ============================================================================
# finish.tcl : filler cells, supplies, final DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- fill next to npc cells
# Decap fill breaks npc.2 against the left edge of and2_0 and the right edge
# of o21ai_0 as their neighbours do. Placement keeps a site free there, and
# a plain fill cell takes it before the decap cells come in.
set block [ord::get_db_block]
set fill_one [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site_width [$fill_one getWidth]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# A site outside every row has no neighbour to guard against.
proc in_row {x y} {
  global row_spans site_width
  if {![dict exists $row_spans $y]} {
    return 0
  }
  foreach span [dict get $row_spans $y] {
    if {$x >= [lindex $span 0] && $x + $site_width <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set guards 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_fd_sc_hd__and2_0  { set x [expr {[[$inst getBBox] xMin] - $site_width}] }
    sky130_fd_sc_hd__o21ai_0 { set x [[$inst getBBox] xMax] }
    default                  { continue }
  }
  if {![in_row $x [[$inst getBBox] yMin]]} {
    continue
  }
  set guard [odb::dbInst_create $block $fill_one "NPC_GUARD_$guards"]
  $guard setOrient [$inst getOrient]
  $guard setLocation $x [[$inst getBBox] yMin]
  $guard setPlacementStatus PLACED
  incr guards
}
puts "finish: $guards fill cells beside and2_0 and o21ai_0"

# ---------------------------------------------------------------- fill
# Decap cells take the gaps they fit, plain fill the rest, so every row
# carries continuous wells and rails.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
                  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name [stage_file check_placement.rpt]

# ---------------------------------------------------------------- metal holes
# The router does not check hole area, and a wire that loops back through
# a via and a patch can enclose a hole below the kit's minimum. Each such
# hole, found in the ECO stage's DEF, is filled with a patch of its net.
set dbu [$block getDbUnitsPerMicron]
set holes [open $::env(HOLES_FILE) r]
set filled 0
foreach line [split [string trim [read $holes]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line layer_name net_name x1 y1 x2 y2
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
    error "finish: no routed net $net_name or layer $layer_name for the hole at $x1 $y1"
  }
  set x [expr {round($x1 * $dbu)}]
  set y [expr {round($y1 * $dbu)}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect 0 0 [expr {round($x2 * $dbu) - $x}] [expr {round($y2 * $dbu) - $y}]
  $encoder end
  incr filled
}
close $holes
puts "finish: $filled metal holes filled"

# ---------------------------------------------------------------- outputs
# The DEF is written before any extraction, which would drop the router's
# patches.
write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  [stage_file illampu_bf.v]
write_verilog -include_pwr_gnd \
  -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  [stage_file illampu_bf_power.v]
