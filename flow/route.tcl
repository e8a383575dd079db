# ============================================================================
# route.tcl : global routing, antenna repair and detailed routing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_libraries
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_mode_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_npc_cells

# ---------------------------------------------------------------- global route
# The layer adjustments that suit a sparser block (0.45, 0.35 and 0.1 on
# met1 to met3) left overflow at the macro rows' edges here, and 0.05 on
# met1 still left one edge after repair, so every layer offers its full
# capacity; detailed routing closed on all signal nets so. They are set
# here only, so the placer never sees them.
set_global_routing_layer_adjustment met1-met4 0.0

# Where the tracks run short the router still ends, with overflowing
# gcell edges written to the congestion report, which is written only
# when there are any.
set route_options {}

# The router writes to the congestion report the markers it holds, and it
# keeps those of an earlier global route when a later one stores none, so
# the markers are dropped before each route and the report holds this
# route's overflow only.
proc global_overflow {report} {
  file delete -force $report
  set block [ord::get_db_block]
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  global_route -allow_congestion -congestion_report_file $report {*}$::route_options
  if {![grt::have_routes]} {
    error "route: global routing left no routes"
  }
  set boxes {}
  if {[file exists $report]} {
    set congestion [open $report]
    while {[gets $congestion line] >= 0} {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    close $congestion
    if {[llength $boxes] == 0} {
      error "route: congestion report without a readable violation"
    }
  }
  return $boxes
}

# Timing weights keep critical nets off detours, which can leave one track
# too few at an edge beside the macro channels or a border of the power
# grid's regions. After such an overflow every net is routed by congestion
# alone, here and in the later global routes. An edge that still overflows
# has its gcell cleared of cells, which moves their pins' demand to the
# gcells beside it, and the nets are routed again. Overflow left after
# three such rounds stops the stage, since detailed routing would not close.
proc route_globally {} {
  set report [stage_file congestion.rpt]
  set cleared 0
  while {1} {
    set boxes [global_overflow $report]
    puts "route: global routing overflow on [llength $boxes] gcell edges"
    if {[llength $boxes] == 0} {
      return
    }
    if {$::route_options eq {}} {
      puts "route: nets routed again by congestion alone"
      set ::route_options {-critical_nets_percentage 0}
      continue
    }
    if {$cleared == 3} {
      write_db [stage_file groute_failed.odb]
      error "route: global routing overflows on [llength $boxes] gcell edges, see $report"
    }
    foreach box $boxes {
      puts "route: cells moved out of the gcell at $box"
      create_blockage -region $box
    }
    detailed_placement
    incr cleared
  }
}

route_globally

# ---------------------------------------------------------------- antennas
# The SRAM view carries gate areas, so long nets into the macros count.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file [stage_file antenna_global.rpt]

# ---------------------------------------------------------------- repair on global routes
estimate_parasitics -global_routing
report_corner_slack "global route"
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
route_globally
estimate_parasitics -global_routing
report_corner_slack "global route after repair"

# Repair moves cells, and the new global routes can take back some slack,
# so a second round follows a miss.
if {[sta::worst_slack -corner ss -max] < 0} {
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  route_globally
  estimate_parasitics -global_routing
  report_corner_slack "global route after second repair"
}
write_db [stage_file groute.odb]

# Detailed routing starts only where setup is nearly met; a larger miss
# goes back to the earlier stages.
set setup_allowance -0.15
set setup_slack [sta::worst_slack -corner ss -max]
if {$setup_slack < $setup_allowance} {
  error [format "route: setup misses by %.3f ns at global route, more than %.2f ns allowed" \
           $setup_slack [expr {-$setup_allowance}]]
}

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc [stage_file drc.rpt] -verbose 1
check_antennas -report_file [stage_file antenna.rpt]

# Timing on extracted wires is read in the ECO stage, in a session of its
# own, since the global routes' estimates stay in force here.
write_db  [stage_file illampu_bf.odb]
write_def [stage_file illampu_bf.def]
