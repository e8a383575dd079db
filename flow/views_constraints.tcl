# ============================================================================
# views_constraints.tcl : stand-alone constraints of one mode
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_liberty $::env(CORNER_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)

# The port budgets count from the mean clock arrival at the port registers,
# so the tree is taken as built and the constraints are read after the
# parasitics. The writer then gives each budget as a number against the
# register clock pin nearest that mean.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT).written

# ---------------------------------------------------------------- header
# The writer's own header names the libraries it read. The copy starts at
# current_design, so that the file names no path or file of the build.
set written [open $::env(SDC_OUT).written r]
set lines [split [read $written] "\n"]
close $written
set start [lsearch -regexp $lines {^current_design }]
if {$start < 0} {
  error "views_constraints: no current_design line in $::env(SDC_OUT).written"
}
set output [open $::env(SDC_OUT) w]
puts $output "# [file tail $::env(SDC_OUT)] : $::env(MODE) mode of illampu_bf after the clock tree"
puts $output [join [lrange $lines $start end] "\n"]
close $output
file delete $::env(SDC_OUT).written
