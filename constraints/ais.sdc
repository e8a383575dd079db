# ============================================================================
# ais.sdc : AIS plan, core and links on clk_ais
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir clocks.sdc]

# ---------------------------------------------------------------- mode
# Functional mode holds the scan muxes on their functional clocks, keeps
# the reset synchronizers in the path and closes every scan enable and
# clock gate test enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The VDE leg is closed in this plan, because its gate enable (b_on) stays low
# and clk_vde never reaches the OR gate that merges the legs. Disabling
# that input arc leaves clk_ais alone on every core register, while clk_vde
# still times its own leg flops. Case analysis cannot stand in, because
# the enable comes from a register.
set_disable_timing -from B -to X [get_cells u_clkrst.u_plan_mux.u_merge]

# ---------------------------------------------------------------- ports
set link_clock clk_ais
set apb_clock  pclk
set west_delay 3.9
set east_delay 4.7
set apb_delay  8.0
source [file join $constraints_dir ports.sdc]

# ---------------------------------------------------------------- crossings
# APB and core exchange words by toggle handshakes whose data is held while
# the toggle is synchronized, and take each other's reset through reset
# synchronizers. Every path is bounded to one clk_ais period, so a word
# settles before its toggle can be seen. Hold is not checked between these
# unrelated clocks.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks clk_ais]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_ais] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]    -to [get_clocks clk_ais]
set_false_path -hold -from [get_clocks clk_ais] -to [get_clocks pclk]

# The select and the leg enables reach the idle VDE leg and come back
# through two-stage synchronizers. They are bounded to one clk_ais period,
# the shorter of the two, and get no hold check.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_ais] -to [get_clocks clk_vde]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_vde] -to [get_clocks clk_ais]
set_false_path -hold -from [get_clocks clk_ais] -to [get_clocks clk_vde]
set_false_path -hold -from [get_clocks clk_vde] -to [get_clocks clk_ais]

# The partners' plan acknowledges and both resets are asynchronous and end
# in synchronizers. Their wires are bounded to one clk_ais period, and they
# get no hold or removal check.
set async_inputs [get_ports {chn_plan_ack dmd_plan_ack rst_n presetn}]
set_max_delay 8.680 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
