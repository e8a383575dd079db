# ============================================================================
# views_paths.tcl : worst path of each port group in one reading
# ============================================================================

# KIND selects the reading: signoff, the layout from its DEF with the
# mode's own constraints at one corner, as the sign-off session reads it,
# or handoff, the physical netlist with the written constraints.
set kind   $::env(KIND)
set mode   $::env(MODE)
set corner $::env(CORNER)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
if {$kind == "signoff"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  read_verilog $::env(NETLIST)
  link_design illampu_bf
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
}

# ---------------------------------------------------------------- groups
set groups [dict create \
  west_in  [get_ports {chn_valid chn_first chn_chan chn_data[*]}] \
  west_out [get_ports {chn_ready chn_plan}] \
  east_in  [get_ports dmd_ready] \
  east_out [get_ports {dmd_valid dmd_data[*] dmd_plan}] \
  apb_in   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
  apb_out  [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}] \
  scan_in  [get_ports {scan_in[*]}] \
  scan_out [get_ports {scan_out[*]}] \
  async_in [get_ports {chn_plan_ack dmd_plan_ack rst_n presetn}]]

set table [open $::env(OUT_FILE) w]
set report_file [file rootname $::env(OUT_FILE)].rpt
file delete $report_file

proc worst_path {name delay options} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options] {
    if {$worst == "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst == ""} {
    puts $::table "$name\t$delay\tnone"
    return
  }
  puts $::table [format "%s\t%s\t%.4f\t%s\t%s" $name $delay [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded \
    -fields {cap slew} -digits 4 {*}$options]
  set report [open $::report_file a]
  puts $report "==== $name $delay"
  puts $report $text
  close $report
}

dict for {group ports} $groups {
  foreach delay {max min} {
    if {[string match *_in $group]} {
      worst_path $group $delay [list -from $ports]
    } else {
      worst_path $group $delay [list -to $ports]
    }
  }
}
foreach delay {max min} {
  worst_path all $delay {}
}
close $table
