# ============================================================================
# ports.sdc : drivers, loads and port budgets
# ============================================================================

# Each mode sets link_clock, apb_clock, west_delay, east_delay and
# apb_delay before this file is read.

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.010 [get_ports {chn_ready chn_plan}]
set_load 0.050 [get_ports {dmd_valid dmd_data[*] dmd_plan}]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_load 0.010 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl

set west_inputs  [get_ports {chn_valid chn_first chn_chan chn_data[*]}]
set west_outputs [get_ports {chn_ready chn_plan}]
set east_inputs  [get_ports dmd_ready]
set east_outputs [get_ports {dmd_valid dmd_data[*] dmd_plan}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- west link
set outside [at_mean_arrival $link_clock]
set_input_delay  {*}$outside -max $west_delay $west_inputs
set_input_delay  {*}$outside -min 0.0         $west_inputs
set_output_delay {*}$outside -max $west_delay $west_outputs
set_output_delay {*}$outside -min 0.0         $west_outputs

# ---------------------------------------------------------------- east link
set_input_delay  {*}$outside -max $east_delay $east_inputs
set_input_delay  {*}$outside -min 0.0         $east_inputs
set_output_delay {*}$outside -max $east_delay $east_outputs
set_output_delay {*}$outside -min 0.0         $east_outputs

# ---------------------------------------------------------------- APB
set outside [at_mean_arrival $apb_clock]
set_input_delay  {*}$outside -max $apb_delay $apb_inputs
set_input_delay  {*}$outside -min 0.0        $apb_inputs
set_output_delay {*}$outside -max $apb_delay $apb_outputs
set_output_delay {*}$outside -min 0.0        $apb_outputs

# ---------------------------------------------------------------- scan
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 16.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 16.0 $scan_outputs
set_output_delay {*}$outside -min 0.0  $scan_outputs
