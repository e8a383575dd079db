# ============================================================================
# metal_finish.tcl : database, netlist and slack of the patched layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_libraries
read_layout_views
read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
read_mode_constraints $::env(SDC_FILE)
set_cut_resistance

# ---------------------------------------------------------------- router markers
# The route of the patched nets fails on any marker it leaves, and its
# count stands in the route stage's file. The DEF carries no markers, so
# the database gets the router's category back, with that count checked.
set marker_file [open $::env(ROUTE_MARKERS) r]
set marker_line [string trim [read $marker_file]]
close $marker_file
if {![regexp {^drc_markers (\d+)$} $marker_line -> drc_markers] || $drc_markers != 0} {
  error "metal_finish: route stage left '$marker_line'"
}
odb::dbMarkerCategory_createOrReplace [ord::get_db_block] DRC

# ---------------------------------------------------------------- outputs
check_antennas -report_file [stage_file antenna.rpt]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_def [file join $final_dir illampu_bf.def]
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  [file join $final_dir illampu_bf.v]
write_verilog -include_pwr_gnd \
  -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  [file join $final_dir illampu_bf_power.v]
write_db  [file join $final_dir illampu_bf.odb]

# ---------------------------------------------------------------- slack
# The patched cones are timed here on the flow's own extraction; sign-off
# judges them on its own.
read_extracted_wires after {ss ff}
report_corner_slack "eco after"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file electrical_after.rpt]

# Worst paths through each cell that the patch uses
set cell_file [open $::env(PATCH_CELLS) r]
set patch_cells [split [string trim [read $cell_file]] "\n"]
close $cell_file
foreach line $patch_cells {
  set inst [lindex $line 0]
  set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  foreach corner {ss ff} {
    puts "patch cell $inst, $corner"
    report_checks -corner $corner -path_delay min_max -through $outputs -format end
  }
}
