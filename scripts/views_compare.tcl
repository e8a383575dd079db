# ============================================================================
# views_compare.tcl : port timing of a top over the model or netlist
# ============================================================================

# KIND selects the view of the block: model, its Liberty model under a
# top that wires every port out under its own name, or netlist, the final
# netlist and its SPEF. Both readings share one set of port constraints.
# The netlist reading writes the arrivals that the budgets count from, and
# the model reading of the same mode and corner reads them back.

set kind    $::env(KIND)
set mode    $::env(MODE)
set derate  $::env(DERATE)
set out_dir $::env(OUT_DIR)
set tag     ${kind}_${mode}_$::env(CORNER)_d${derate}
file mkdir $out_dir

# ---------------------------------------------------------------- top
# Port declarations come from the netlist header, before the first cell.
set netlist [open $::env(NETLIST) r]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    if {$kind == "model" && ($name == "VPWR" || $name == "VGND")} {
      continue
    }
    lappend declarations [list $direction [string trim $range] $name]
  }
  if {[regexp {^\s*sky130_} $line]} {
    break
  }
}
close $netlist
if {[llength $declarations] < 30} {
  error "views_compare: only [llength $declarations] ports read from $::env(NETLIST)"
}

set top_file [file join $out_dir views_top_${kind}.v]
set top [open $top_file w]
puts $top "module views_top ("
puts $top "  [join [lmap entry $declarations {lindex $entry 2}] ",\n  "]);"
foreach entry $declarations {
  lassign $entry direction range name
  puts $top "  $direction $range $name;"
}
puts $top "  illampu_bf u_block ("
puts $top "    [join [lmap entry $declarations {set name [lindex $entry 2]; string cat ".$name" "($name)"}] ",\n    "]);"
puts $top "endmodule"
close $top

# ---------------------------------------------------------------- views
read_liberty $::env(CELL_LIB)
if {$kind == "netlist"} {
  read_liberty $::env(SRAM_LIB)
  read_verilog $::env(NETLIST)
} else {
  read_liberty $::env(MODEL_LIB)
}
# The netlist reading links the block itself. Through an instance the
# timer leaves the block's port nets without their parasitics (pclk has
# 110 fF of wire and no buffer at its pin), and the top's own wires have
# none, so both readings see the same ports.
if {$kind == "netlist"} {
  link_design illampu_bf
  read_spef $::env(SPEF)
  set block ""
} else {
  read_verilog $top_file
  link_design views_top
  set block u_block/
}

# ---------------------------------------------------------------- clocks
create_clock -name clk_ais  -period 8.680  [get_ports clk_ais]
create_clock -name clk_vde  -period 9.765  [get_ports clk_vde]
create_clock -name pclk     -period 20.000 [get_ports pclk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.26 [get_clocks clk_ais]
set_clock_uncertainty -setup 0.29 [get_clocks clk_vde]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The top's derate reaches every arc of the model instance. In the netlist
# the memories take their own 10 %, as in sign-off.
if {$derate} {
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  if {$kind == "netlist"} {
    set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
  }
}

# ---------------------------------------------------------------- mode
# Each mode is set as its own constraints set it. In shift mode scan_clk
# alone reaches the core and the APB registers, and the tester drives
# every port against it.
if {$mode == "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set link_clock scan_clk
  set apb_clock  scan_clk
  set period     8.680
  set west_delay 16.0
  set east_delay 16.0
  set apb_delay  16.0
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set apb_clock  pclk
  set apb_delay  8.0
}
if {$mode == "ais"} {
  set link_clock clk_ais
  set period     8.680
  set west_delay 3.9
  set east_delay 4.7
  set idle_leg   C1
} elseif {$mode == "vde"} {
  set link_clock clk_vde
  set period     9.765
  set west_delay 4.4
  set east_delay 5.3
  set idle_leg   B1
}

# The idle leg is cut at the merge cell as the mode's own constraints cut
# it. The model carries that cut in its arcs.
if {$kind == "netlist" && $mode != "shift"} {
  set_disable_timing -from $idle_leg -to X [get_cells ${block}u_clkrst.u_plan_mux.u_merge]
}

# Crossings, bounded as in the mode's constraints
if {$mode == "shift"} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_ais clk_vde}]
  set_max_delay $period -ignore_clock_latency -from [get_clocks {clk_ais clk_vde}] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_ais clk_vde}]
  set_false_path -hold -from [get_clocks {clk_ais clk_vde}] -to [get_clocks scan_clk]
} else {
  set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks $link_clock]
  set_max_delay $period -ignore_clock_latency -from [get_clocks $link_clock] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks $link_clock]
  set_false_path -hold -from [get_clocks $link_clock] -to [get_clocks pclk]
}

# ---------------------------------------------------------------- port groups
set groups [dict create \
  west_in  [get_ports {chn_valid chn_first chn_chan chn_data[*]}] \
  west_out [get_ports {chn_ready chn_plan}] \
  east_in  [get_ports dmd_ready] \
  east_out [get_ports {dmd_valid dmd_data[*] dmd_plan}] \
  apb_in   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
  apb_out  [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}] \
  scan_in  [get_ports {scan_in[*]}] \
  scan_out [get_ports {scan_out[*]}]]
set group_clock [dict create west_in $link_clock west_out $link_clock east_in $link_clock \
  east_out $link_clock apb_in $apb_clock apb_out $apb_clock scan_in scan_clk scan_out scan_clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {chn_ready chn_plan}]
set_load 0.050 [get_ports {dmd_valid dmd_data[*] dmd_plan}]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_load 0.010 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- reference arrivals
# The hand-off constraints count each budget from one register's clock
# pin, late for the latest input and the earliest output, early for the
# others. The netlist reading takes that pin from the mode's hand-off SDC
# and writes its arrivals at this corner; the model reading of the same
# mode, corner and derate reads them back, so both share the numbers.
proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_full_name $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

set reference_file [file join $out_dir reference_${mode}_$::env(CORNER).tsv]
set budget_clocks [lsort -unique [list $link_clock $apb_clock scan_clk]]
if {$kind == "netlist"} {
  set written [open $::env(VIEW_SDC) r]
  set text [read $written]
  close $written
  set references [open $reference_file w]
  foreach clock $budget_clocks {
    set head "-clock \[get_clocks \{$clock\}\] -max -add_delay -reference_pin \[get_pins \{"
    set at [string first $head $text]
    if {$at < 0} {
      if {$clock == "scan_clk"} {
        puts $references "$clock\t0.0\t0.0\tnone"
        continue
      }
      error "views_compare: no reference pin of $clock in $::env(VIEW_SDC)"
    }
    set start [expr {$at + [string length $head]}]
    set name [string range $text $start [expr {[string first "\}" $text $start] - 1}]]
    set pin [get_pins -quiet $block$name]
    if {[llength $pin] != 1} {
      error "views_compare: reference pin $block$name not found"
    }
    set times [rising_arrival $pin $clock]
    if {$times == ""} {
      error "views_compare: no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $references [format "%s\t%.6f\t%.6f\t%s" $clock {*}$times $name]
  }
  close $references
}

set early [dict create]
set late [dict create]
set references [open $reference_file r]
while {[gets $references line] >= 0} {
  lassign [split $line "\t"] clock early_time late_time
  dict set early $clock $early_time
  dict set late $clock $late_time
}
close $references
foreach clock $budget_clocks {
  if {![dict exists $late $clock]} {
    error "views_compare: no reference arrival of $clock in $reference_file"
  }
}

# ---------------------------------------------------------------- budgets
proc budget_in {ports clock max} {
  set_input_delay -clock $clock -max [expr {[dict get $::late $clock] + $max}] $ports
  set_input_delay -clock $clock -min [dict get $::early $clock] $ports
}
proc budget_out {ports clock max} {
  set_output_delay -clock $clock -max [expr {$max - [dict get $::early $clock]}] $ports
  set_output_delay -clock $clock -min [expr {-[dict get $::late $clock]}] $ports
}
budget_in  [dict get $groups west_in]  $link_clock $west_delay
budget_out [dict get $groups west_out] $link_clock $west_delay
budget_in  [dict get $groups east_in]  $link_clock $east_delay
budget_out [dict get $groups east_out] $link_clock $east_delay
budget_in  [dict get $groups apb_in]   $apb_clock $apb_delay
budget_out [dict get $groups apb_out]  $apb_clock $apb_delay
budget_in  [dict get $groups scan_in]  scan_clk 16.0
budget_out [dict get $groups scan_out] scan_clk 16.0

# Asynchronous inputs and the scan ports, as the mode's constraints bound
# them. In shift mode the tester drives the resets and acknowledges too.
set async_inputs [get_ports {chn_plan_ack dmd_plan_ack rst_n presetn}]
if {$mode == "shift"} {
  budget_in $async_inputs scan_clk 16.0
} else {
  set_max_delay $period -ignore_clock_latency -from $async_inputs
  set_false_path -hold -from $async_inputs
}

# The functional models carry no scan arc. Their reading leaves the scan
# ports to the budgets alone, so that a scan path there can only come from
# an arc of the model, and not from a bound that ends at its pin.
if {$mode != "shift" && $kind == "netlist"} {
  set_max_delay [expr {16.0 + $period}] -ignore_clock_latency -from [dict get $groups scan_in]
  set_false_path -hold -from [dict get $groups scan_in]
  set_max_delay [expr {16.0 + $period}] -ignore_clock_latency -to [dict get $groups scan_out]
  set_false_path -hold -to [dict get $groups scan_out]
}

# ---------------------------------------------------------------- register arrivals
# Early and late rising arrival at the clock pins of the registers behind
# each port group, from the netlist reading
if {$kind == "netlist"} {
  set register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set registers [open [file join $out_dir registers_${mode}_$::env(CORNER)_d${derate}.tsv] w]
  dict for {group ports} $groups {
    # Scan flops run on the core clock outside shift mode
    set clock [dict get $group_clock $group]
    if {$clock == "scan_clk"} {
      set clock $link_clock
    }
    set pins {}
    if {[string match *_in $group]} {
      foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
      }
    } else {
      foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 32 -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
      }
    }
    set early_times {}
    set late_times {}
    set mid_times {}
    foreach cell [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]] {
      if {![dict exists $register_clock_pins $cell]} {
        continue
      }
      set times [rising_arrival [dict get $register_clock_pins $cell] $clock]
      if {$times != ""} {
        lappend early_times [lindex $times 0]
        lappend late_times [lindex $times 1]
        lappend mid_times [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      }
    }
    set count [llength $late_times]
    if {$count == 0} {
      puts $registers "$group\t$clock\t0"
      continue
    }
    puts $registers [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $group $clock $count \
      [tcl::mathfunc::min {*}$early_times] [expr {[tcl::mathop::+ {*}$early_times] / $count}] \
      [expr {[tcl::mathop::+ {*}$late_times] / $count}] [tcl::mathfunc::max {*}$late_times] \
      [tcl::mathfunc::min {*}$mid_times] [tcl::mathfunc::max {*}$mid_times]]
  }
  close $registers
}

# ---------------------------------------------------------------- slack by group
proc worst {paths} {
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best == "" || $slack < $best} {
      set best $slack
    }
  }
  return $best
}

set result [open [file join $out_dir slack_${tag}.tsv] w]
dict for {group ports} $groups {
  if {[string match *_in $group]} {
    set setup [worst [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack]]
    set hold  [worst [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]]
  } else {
    set setup [worst [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack]]
    set hold  [worst [find_timing_paths -to $ports -path_delay min -group_path_count 1 -sort_by_slack]]
  }
  # A group without paths is written as none, and judged by the comparison
  foreach name {setup hold} {
    if {[set $name] == ""} {
      set $name none
    } else {
      set $name [format %.4f [set $name]]
    }
  }
  puts $result "$group\t$setup\t$hold"
}
close $result

# ---------------------------------------------------------------- clock latency
# With the model, the internal latency is that of its clock tree path arcs
with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 4 \
  -clock [lsort -unique [list $link_clock $apb_clock]]]
set latency [open [file join $out_dir latency_${tag}.rpt] w]
puts $latency $text
close $latency

# ---------------------------------------------------------------- worst paths
set report_file [file join $out_dir paths_${tag}.rpt]
file delete $report_file
dict for {group ports} $groups {
  foreach delay {max min} {
    if {[string match *_in $group]} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    with_output_to_variable text [list report_path_ends $paths]
    set report [open $report_file a]
    puts $report "==== $group $delay"
    puts $report $text
    close $report
  }
}
