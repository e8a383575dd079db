# ============================================================================
# synth.tcl : gatesyn synthesis of illampu_bf at the slow corner
# ============================================================================

# ---------------------------------------------------------------- arguments
# Words are key=value: files (list file), sdc, sdc_dir, libs, lefs, out,
# threads.
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: argument '$word' is not key=value"
  }
  set arg($key) $value
}
foreach key {files sdc sdc_dir libs lefs out threads} {
  if {![info exists arg($key)]} {
    error "synth.tcl: missing argument $key"
  }
}
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

# ---------------------------------------------------------------- libraries
# The cell library comes first for its units, the SRAM view last.
foreach lib $arg(libs) {
  read_liberty $lib
}
foreach lef $arg(lefs) {
  read_lef $lef
}

# Probe and low-power cells are never wanted. Enable flip-flops are barred
# because their scan twin (sedfxtp) is 0.2 ns slower than a mux in front of
# sdfxtp, and scan flops come only from the scan swap after the floorplan.
set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
}

# ---------------------------------------------------------------- register rules
# Registers keep their names and polarity so that the sign-off checks and
# the equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- sources
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend sources $line
}
close $list

read_rtl -top illampu_bf {*}$sources
link_design illampu_bf

# Instantiated clock gates and clock-path cells stay as written.
set clock_cells [get_cells -hierarchical -quiet -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_* || ref_name =~ sky130_fd_sc_hd__mux2_* || ref_name =~ sky130_fd_sc_hd__a211o_*}]
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}
puts "synth.tcl: [llength $clock_cells] instantiated clock cells kept"

# The port budgets source the sign-off helper, which lies outside the
# folders that an SDC may read by default.
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# Synthesis keeps a margin for wires, scan flops and the clock tree, which
# it cannot see: placed paths came out up to 2.5 ns slower than its
# estimate. The margin adds to the core clocks' own uncertainty.
if {[info exists arg(setup_margin)]} {
  set_clock_uncertainty -setup [expr {0.26 + $arg(setup_margin)}] [get_clocks clk_ais]
  set_clock_uncertainty -setup [expr {0.29 + $arg(setup_margin)}] [get_clocks clk_vde]
}

# ---------------------------------------------------------------- synthesis
synthesize -stages $out/stages

report_results                > $out/results.rpt
report_cell_usage             > $out/cell_usage.rpt
report_design_area            > $out/area.rpt
report_checks -path_count 20  > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/illampu_bf.v
