# ============================================================================
# finish.tcl : filler cells, supplies, final DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- fill
# Decap cells take the gaps they fit, plain fill the rest, so every row
# carries continuous wells and rails.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
                  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name [stage_file check_placement.rpt]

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
