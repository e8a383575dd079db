# ============================================================================
# metal_route.tcl : routes the patched nets, every other wire held
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_layout_views
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set touched [dict create]
set list_file [open $::env(TOUCHED_NETS) r]
foreach name [split [string trim [read $list_file]] "\n"] {
  dict set touched $name 1
}
close $list_file

# ---------------------------------------------------------------- held nets
# The router moves the wires of neighbours and clock trunks when it routes
# a net beside them, whatever their wire type. In this session every net
# that the patch leaves alone becomes a special net whose shapes are its
# wires, so the router treats them as fixed, and only the patched nets are
# routed. The next stage takes just their wires from here.
proc via_origin {via shape} {
  set box [$via getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
  return [list $x $y]
}

set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held_nets
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [via_origin $via $shape] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "metal_route: $held_nets nets held with $held_shapes shapes, [dict size $touched] nets to route"

# ---------------------------------------------------------------- routing
# The upper masks of the start stay as they are, so the patched nets are
# routed on met3 and below.
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -allow_congestion -verbose
detailed_route -output_drc [stage_file drc.rpt] -verbose 1

# A second call goes on from the first one's wires where a few markers are
# left among the spares' pins.
set markers [file size [stage_file drc.rpt]]
if {$markers > 0} {
  detailed_route -output_drc [stage_file drc.rpt] -verbose 1
}
if {[file size [stage_file drc.rpt]] > 0} {
  error "metal_route: markers left in [stage_file drc.rpt]"
}

# The final database is read from a DEF, which carries no markers, so the
# router's marker count of this session is handed on in a file.
set drc_markers ""
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set drc_markers [$category getMarkerCount]
  }
}
if {$drc_markers eq ""} {
  error "metal_route: the router left no DRC marker category"
}
set marker_file [open [stage_file route_markers.txt] w]
puts $marker_file "drc_markers $drc_markers"
close $marker_file

# ---------------------------------------------------------------- patched wires
# The held shapes were only obstacles, so they go before the DEF is written.
foreach net [$block getNets] {
  if {![$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def [stage_file routed.def]
