# ============================================================================
# clocks.sdc : clocks, margins and derates of every mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk_ais  -period 8.680  [get_ports clk_ais]
create_clock -name clk_vde  -period 9.765  [get_ports clk_vde]
create_clock -name pclk     -period 20.000 [get_ports pclk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks clk_ais]
set_clock_uncertainty -setup 0.29 [get_clocks clk_vde]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its cells carry 10 % each way.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------- design rules
# Cells keep their library limit of 1.5 ns. Every SRAM input is held to
# 0.5 ns by the copy of its view that the layout and sign-off read, since
# a limit here would bind every pin of the design.
set_max_transition 1.5 [current_design]
