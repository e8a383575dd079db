# ============================================================================
# vde.sdc : VDE plan, core and links on clk_vde
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir clocks.sdc]

# ---------------------------------------------------------------- mode
# Functional mode closes the scan term of the clock merge, holds the APB
# scan mux on pclk, keeps the reset synchronizers in the path and closes
# every scan enable and clock gate test enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The AIS leg is closed in this plan, because its gate enable (a_on) stays low
# and clk_ais never reaches the cell that merges the legs. Disabling
# that input arc leaves clk_vde alone on every core register, while clk_ais
# still times its own leg flops. Case analysis cannot stand in, because
# the enable comes from a register.
set_disable_timing -from B1 -to X [get_cells u_clkrst.u_plan_mux.u_merge]

# ---------------------------------------------------------------- ports
set link_clock clk_vde
set apb_clock  pclk
set west_delay 4.4
set east_delay 5.3
set apb_delay  8.0
source [file join $constraints_dir ports.sdc]

# ---------------------------------------------------------------- crossings
# APB and core exchange words by toggle handshakes whose data is held while
# the toggle is synchronized, and take each other's reset through reset
# synchronizers. Every path is bounded to one clk_vde period, so a word
# settles before its toggle can be seen. Hold is not checked between these
# unrelated clocks.
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks clk_vde]
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks clk_vde] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]    -to [get_clocks clk_vde]
set_false_path -hold -from [get_clocks clk_vde] -to [get_clocks pclk]

# The select and the leg enables reach the idle AIS leg and come back
# through two-stage synchronizers. They are bounded to one clk_ais period,
# the shorter of the two, and get no hold check.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_vde] -to [get_clocks clk_ais]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_ais] -to [get_clocks clk_vde]
set_false_path -hold -from [get_clocks clk_vde] -to [get_clocks clk_ais]
set_false_path -hold -from [get_clocks clk_ais] -to [get_clocks clk_vde]

# The partners' plan acknowledges and both resets are asynchronous and end
# in synchronizers. Their wires are bounded to one clk_vde period, and they
# get no hold or removal check.
set async_inputs [get_ports {chn_plan_ack dmd_plan_ack rst_n presetn}]
set_max_delay 9.765 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ---------------------------------------------------------------- clock mux status
# Each leg's enable flop runs on the raw leg clock at the multiplexer, while
# the core's status synchronizer sits at the leaves of the tree, so even the
# running leg reaches it across the whole insertion delay. The enable changes
# once per plan change and is used only after two synchronizer stages have
# held it (bf_control waits for the settled value, and the mode-switch bench
# checks each change), so it is bounded like a crossing, with no hold check.
set leg_enables [get_cells {u_clkrst.u_plan_mux.a_on* u_clkrst.u_plan_mux.b_on*}]
set status_sync [get_cells {u_control.u_ais_sync.stage1* u_control.u_vde_sync.stage1*}]
set_max_delay 9.765 -ignore_clock_latency -from $leg_enables -to $status_sync
set_false_path -hold -from $leg_enables -to $status_sync

# ---------------------------------------------------------------- scan ports
# scan_en holds every scan flop on its D input in this mode, so scan_in
# reaches only unused SCD pins and scan_out shows only the last flop of each
# chain. Both are timed against scan_clk at the tester's 16 ns and bounded
# to that budget plus one core period of wire, with no hold check.
set_max_delay [expr {16.0 + 9.765}] -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay [expr {16.0 + 9.765}] -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

