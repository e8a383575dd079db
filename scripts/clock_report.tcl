# ============================================================================
# clock_report.tcl : clock skew, insertion delay and slew at one corner
# ============================================================================

# Reads a layout at one corner in one functional mode, finds every sink of
# clk_core by tracing the net behind the clock merge, and measures the
# latest rising arrival at each from the mode's clock pin, with the
# constraints' derates. Skew is the spread of those arrivals, and insertion
# delay their largest value. The slowest edge on every clock net is listed
# by level of the plan. Routed wires are extracted as sign-off extracts
# them. Any sink without an arrival, or a figure over its limit, fails the
# run.

source $::env(FLOW_DIR)/common.tcl

set mode       $::env(MODE)
set corner     $::env(CORNER)
set max_skew   0.6
set max_insert 4.5
set max_slew   0.5

# The clock plan aims below the limits; a figure over its aim is printed,
# and the pending list carries it.
set plan_skew   0.5
set plan_insert 4.25
set merge      u_clkrst.u_plan_mux.u_merge
set lib_dir    [file dirname $::env(CELL_LIB)]
set report     [open $::env(REPORT_FILE) w]

# Lines go to the log as well, which outlives a failed report.
proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc fail {message} {
  global report
  say "FAIL $message"
  close $report
  error "clock_report: $message"
}

# ---------------------------------------------------------------- design
set corner_lib [dict create \
  ss sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $corner_lib $corner]} {
  fail "unknown corner $corner"
}
if {$mode ni {ais vde}} {
  fail "unknown functional mode $mode"
}
read_liberty [file join $lib_dir [dict get $corner_lib $corner]]
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global    { global_route -allow_congestion; estimate_parasitics -global_routing }
  extracted {
    set_cut_resistance
    extract_parasitics -ext_model_file [rc_rules [dict get $rc_corners $corner]]
    write_spef $::env(REPORT_FILE).spef
    read_spef $::env(REPORT_FILE).spef
    file delete $::env(REPORT_FILE).spef
  }
  default   { fail "unknown parasitics $::env(PARASITICS)" }
}

# ---------------------------------------------------------------- sinks
# The trace passes through buffers, inverters and clock gates and skips
# antenna diodes; any other cell on the clock network is an error, since
# its sinks would be missed.
set block [ord::get_db_block]
set root  [$block findInst $merge]
if {$root eq "NULL"} {
  fail "no instance $merge"
}
set pending [list [[$root findITerm X] getNet]]
set sinks {}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  # A buffer with an open output serves only as an antenna load.
  if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match clk* $pin]} {
      lappend sinks $iterm
    } elseif {[regexp {__s?df} $master] && $pin eq "CLK"} {
      lappend sinks $iterm
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master] && $pin eq "A"} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      lappend pending [$output getNet]
    } elseif {[string match *dlclkp* $master] && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[string match *__diode_* $master]} {
      continue
    } else {
      fail "clock reaches $pin of [$inst getName] ($master), neither sink nor buffer"
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no sink found behind $merge"
}

# ---------------------------------------------------------------- arrivals
set latest   -Inf
set earliest Inf
set macro_count 0
foreach iterm $sinks {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival eq "" || abs($arrival) > 1e6} {
    fail "no arrival at $name"
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr macro_count
  }
}
set skew [expr {$latest - $earliest}]

# Chip integration balances against the latency without derates, so the
# earliest and latest arrivals are measured again with the derates taken
# out. The limits hold the derated figures above.
unset_timing_derate
set plain_latest   -Inf
set plain_earliest Inf
foreach iterm $sinks {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set plain_latest   [expr {max($plain_latest, [get_property $pin arrival_max_rise])}]
  set plain_earliest [expr {min($plain_earliest, [get_property $pin arrival_min_rise])}]
}

say "mode $mode corner $corner parasitics $::env(PARASITICS)"
say [format "sinks      %6d (%d macro clock pins)" [llength $sinks] $macro_count]
say [format "insertion  %6.3f ns  limit %.3f  plan %.3f  at %s" $latest $max_insert $plan_insert $latest_pin]
say [format "earliest   %6.3f ns  at %s" $earliest $earliest_pin]
say [format "skew       %6.3f ns  limit %.3f  plan %.3f" $skew $max_skew $plan_skew]
say [format "underated  %6.3f ns earliest, %.3f ns latest" $plain_earliest $plain_latest]

# ---------------------------------------------------------------- clock net slew
# Every net from the clock pins to the register and macro clock pins, by
# level of the plan, with the slowest edge at any of its loads. The trace
# runs through buffers, inverters, clock gates, the merge and the APB scan
# mux; other loads of a clock net take no clock.
proc clock_level {driver net} {
  if {$driver eq ""} {
    return root
  }
  set name   [$driver getName]
  set master [[$driver getMaster] getName]
  if {[regexp {^(u_clkrst\.|clock_trunk_root|clk_(ais|vde)_|scan_clk_buffer)} $name]} {
    return root
  }
  if {[regexp {^(clock_trunk_\d+_\w+|clock|scan_clk_wire\d*)_repeater_\d+$} $name]} {
    return repeater
  }
  if {[string match clock_tap_*_buffer $name]} {
    return tap
  }
  if {[string match *dlclkp* $master]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        return tap
      }
    }
  }
  if {[regexp {^(clock_|apb_clock_delay)} $name] || [string match *dlclkp* $master]} {
    return trunk
  }
  foreach iterm [$net getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([$load_master isBlock] || [regexp {__s?df} [$load_master getName]])} {
      return leaf
    }
  }
  return tree
}

set slew_levels {root trunk repeater tap tree leaf}
set level_nets [dict create]
set pending {}
foreach port {clk_ais clk_vde pclk scan_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set traced [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $traced [$net getId]]} {
    continue
  }
  dict set traced [$net getId] 1
  set driver ""
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[string match *__diode_* $master]} {
      continue
    }
    set name [string map {\\ {}} "[$inst getName]/$pin"]
    set slew [get_property [get_pins $name] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {[regexp {__(clk)?(buf|inv|dlybuf)} $master] && $pin eq "A"} {
      lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
    } elseif {[string match *dlclkp* $master] && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[$inst getName] in {u_clkrst.u_plan_mux.u_merge u_clkrst.u_apb_scan_mux.u_mux}} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  if {$worst_pin ne ""} {
    dict lappend level_nets [clock_level $driver $net] [list $worst [$net getName] $worst_pin]
  }
}

say [format "clock slew by level, limit %.3f ns" $max_slew]
set slew_worst 0.0
foreach level $slew_levels {
  if {![dict exists $level_nets $level]} {
    continue
  }
  set nets [lsort -real -decreasing -index 0 [dict get $level_nets $level]]
  foreach item [lrange $nets 0 2] {
    lassign $item slew net pin
    say [format "  %-9s %5d nets  %6.3f ns  %-36s at %s" $level [llength $nets] $slew $net $pin]
  }
  set slew_worst [expr {max($slew_worst, [lindex $nets 0 0])}]
}

# ---------------------------------------------------------------- patched leaves
# CLOCK_WATCH names leaf nets and the clock pins that a metal patch joins
# to them, in pairs. Each leaf is given with its sinks, the capacitance its
# driver sees, its slowest edge and its arrivals, and the pin with its own
# arrival where it is on that leaf.
if {[info exists ::env(CLOCK_WATCH)] && [string trim $::env(CLOCK_WATCH)] ne ""} {
  say "patched leaves"
  foreach {net_name pin_name} $::env(CLOCK_WATCH) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no leaf net $net_name"
    }
    set count 0
    set slowest 0.0
    set latest_leaf -Inf
    set earliest_leaf Inf
    set driver_pin ""
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set driver_pin $name
        continue
      }
      incr count
      set pin [get_pins $name]
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
      set latest_leaf [expr {max($latest_leaf, [get_property $pin arrival_max_rise])}]
      set earliest_leaf [expr {min($earliest_leaf, [get_property $pin arrival_max_rise])}]
    }
    if {$driver_pin eq "" || $count == 0} {
      fail "leaf net $net_name has no driver or no sink"
    }
    set load [get_property [get_nets $net_name] capacitance]
    say [format "  %-30s %3d sinks  load %.4f pF  slew %.3f ns  arrivals %.3f to %.3f ns" \
           $net_name $count $load $slowest $earliest_leaf $latest_leaf]
    set sink [$block findITerm $pin_name]
    if {$sink ne "NULL" && [$sink getNet] ne "NULL" && [[$sink getNet] getName] eq $net_name} {
      set pin [get_pins $pin_name]
      say [format "  %-30s on the leaf, arrival %.3f ns, slew %.3f ns" $pin_name \
             [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    } else {
      say [format "  %-30s not on the leaf" $pin_name]
    }
  }
}

if {$macro_count == 0} {
  fail "no SRAM clock pin among the sinks"
}
if {$slew_worst > $max_slew} {
  fail [format "clock slew %.3f ns over %.3f ns" $slew_worst $max_slew]
}
foreach {figure value aim} [list insertion $latest $plan_insert skew $skew $plan_skew] {
  if {$value > $aim} {
    say [format "over plan  %s %.3f ns, plan %.3f ns" $figure $value $aim]
  }
}
if {$latest > $max_insert} {
  fail [format "insertion delay %.3f ns over %.3f ns" $latest $max_insert]
}
if {$skew > $max_skew} {
  fail [format "skew %.3f ns over %.3f ns" $skew $max_skew]
}
say "PASS"
close $report
