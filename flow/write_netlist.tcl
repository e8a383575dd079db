# ============================================================================
# write_netlist.tcl : Verilog netlist of a stage database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(INPUT_DB)

# Tap cells carry no logic and no library function.
write_verilog -remove_cells [list $tap_master] $::env(NETLIST_FILE)
