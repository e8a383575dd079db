# ============================================================================
# views_layout.tcl : abstract and netlists of the final layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- netlists
# The logical netlist leaves out every cell without function. The physical
# one keeps them all, with the supply connections.
set physical_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1
                    sky130_fd_sc_hd__diode_2}
write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST_FILE)

# ---------------------------------------------------------------- abstract
# Every pin keeps its layout shapes, the supplies their met4 and met5
# straps. Each layer in use is blocked over the whole outline, the clock
# synthesizer's corner included, except met5, which holds only the supply
# straps: the chip connects to them there and may route between them.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE).written

set written [open $::env(LEF_FILE).written r]
set lines [split [read $written] "\n"]
close $written
set output [open $::env(LEF_FILE) w]
set in_obs 0
set skip 0
set dropped 0
foreach line $lines {
  switch -regexp -- $line {
    {^\s*OBS\s*$}                { set in_obs 1 }
    {^\s*END\s*$}                { set in_obs 0; set skip 0 }
    {^\s*LAYER\s+met5\s*;}       { if {$in_obs} { set skip 1; incr dropped; continue } }
    {^\s*LAYER\s}                { set skip 0 }
  }
  if {!$skip} {
    puts $output $line
  }
}
close $output
if {$dropped != 1} {
  error "views_layout: expected one met5 obstruction in the abstract, found $dropped"
}
file delete $::env(LEF_FILE).written
