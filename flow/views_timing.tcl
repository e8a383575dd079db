# ============================================================================
# views_timing.tcl : Liberty timing model of one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner is loaded, since with several the fast model takes the slow
# clock-to-output. The SRAM has a typical view only, so every corner reads it.
read_liberty $::env(CORNER_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)

# The mode's stand-alone constraints without their driving cells, which
# would count into every arc, and the parasitics read after them.
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# The timer's settings for a model, kept with the tool's own files: each
# input of a gate is timed alone, as sign-off and a flat top time it.
source $::env(TIMER_SETTINGS)

write_timing_model -library_name illampu_bf_$::env(MODE)_$::env(CORNER) -cell_name illampu_bf \
  $::env(LIB_FILE)

# ---------------------------------------------------------------- port registers
# The writer spans each clock's tree path arcs over every sink of the
# clock, the leg enable flops at the clock multiplexer included, while a
# chip top balances its tree on those arcs against the registers behind
# the ports. The clock pins of those registers and their rise and fall
# arrivals (the mean of early and late, which takes the derates out) are
# written beside the model, which the next step rewrites from them.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# The resets and plan acknowledges are asynchronous and have no budget
# against a clock. Outside shift mode the scan ports carry nothing. The
# registers behind both are left out.
set left_out [get_ports {clk_ais clk_vde pclk scan_clk rst_n presetn chn_plan_ack dmd_plan_ack}]
if {$::env(MODE) != "shift"} {
  lappend left_out {*}[get_ports {scan_in[*] scan_out[*] scan_en scan_mode}]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $left_out $port] < 0} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $left_out $port] < 0} {
    lappend data_outputs $port
  }
}
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 64 -unique_paths_to_endpoint] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}

set arrivals [open $::env(PORT_ARRIVALS) w]
set count 0
foreach cell [lsort -unique $port_cells] {
  if {![dict exists $register_clock_pins $cell]} {
    continue
  }
  set pin [dict get $register_clock_pins $cell]
  with_output_to_variable text [list report_arrival -digits 6 [get_full_name $pin]]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      puts $arrivals [format "%s\trise\t%.6f\t%s" $clock [expr {($early + $late) / 2}] [get_full_name $pin]]
      incr count
    }
    if {[regexp {^\((\S+) v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      set fall_edge [expr {[get_property [get_clocks $clock] period] / 2}]
      puts $arrivals [format "%s\tfall\t%.6f\t%s" $clock [expr {($early + $late) / 2 - $fall_edge}] \
        [get_full_name $pin]]
    }
  }
}
close $arrivals
if {$count == 0} {
  error "views_timing: no rising arrival at any port register"
}
