# ============================================================================
# place.tcl : illampu_bf timing-driven placement at the ais clock
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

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
