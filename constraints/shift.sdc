# ============================================================================
# shift.sdc : scan shift, every scanned flop on scan_clk
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir clocks.sdc]

# ---------------------------------------------------------------- mode
# Shift mode opens the scan term of the clock merge and selects scan_clk
# at the APB scan mux, bypasses the reset synchronizers and opens every
# scan enable and unit clock gate. Each leg gate enable of the clock mux
# is its leg flop ANDed with the inverted scan_mode, so the constant closes
# both leg gates and scan_clk alone reaches the core. The leg clocks stay
# free, since they feed only the unscanned mux flops.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- ports
# The tester drives every pin against scan_clk, the resets and the plan
# acknowledges included.
set link_clock scan_clk
set apb_clock  scan_clk
set west_delay 16.0
set east_delay 16.0
set apb_delay  16.0
source [file join $constraints_dir ports.sdc]

set test_inputs [get_ports {chn_plan_ack dmd_plan_ack rst_n presetn}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 16.0 $test_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0  $test_inputs

# ---------------------------------------------------------------- crossings
# The unscanned mux flops stay on their own clocks, so the select, the leg
# enables and the bypassed rst_n cross between scan_clk and the legs. They
# are bounded to one clk_ais period and get no hold or removal check.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_ais clk_vde}]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks {clk_ais clk_vde}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_ais clk_vde}]
set_false_path -hold -from [get_clocks {clk_ais clk_vde}] -to [get_clocks scan_clk]

# The two legs enable each other through two-stage synchronizers, bounded
# to one clk_ais period with no hold check.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_ais] -to [get_clocks clk_vde]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_vde] -to [get_clocks clk_ais]
set_false_path -hold -from [get_clocks clk_ais] -to [get_clocks clk_vde]
set_false_path -hold -from [get_clocks clk_vde] -to [get_clocks clk_ais]

# ---------------------------------------------------------------- reset into the mux legs
# In scan mode rst_n reaches the unscanned leg flops directly. It arrives
# at the tester's 16 ns, counted from scan_clk at the port registers (up to
# the 4.5 ns insertion limit), and is bounded to that plus one clk_ais
# period of wire, with no removal check, as the leg clocks are unrelated to
# scan_clk.
set leg_flops [get_cells {u_clkrst.u_plan_mux.*}]
set_max_delay 29.180 -ignore_clock_latency -from [get_ports rst_n] -to $leg_flops
set_false_path -hold -from [get_ports rst_n] -to $leg_flops

# ---------------------------------------------------------------- functional captures
# scan_en is held at 1, so every scan flop takes SCD and its D pin drives
# nothing (the cell's function is Q = SCE ? SCD : D). Hold between
# registers into the D pins is therefore not checked; ports keep theirs.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "direction == input && name == D"]

