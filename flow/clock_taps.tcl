# ============================================================================
# clock_taps.tcl : tap latencies and delay cells of the clk_core trunk
# ============================================================================

# Register and macro clock pins below a net, through clock buffers.
proc leaf_pins {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend leaves [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $leaves
}

# Clock gates of the memory ports. Each drives the clock pin of one macro
# port, and stands in the trunk where a tap buffer would.
proc port_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    # A spare gate has no output net.
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    foreach iterm [$gclk getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

proc macro_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "clock_taps: [$gate getName] drives no macro clock pin"
}

# Clock input and output of a tap, which is a buffer or a port gate.
proc tap_input_pin {inst} {
  return [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc tap_output_net {inst} {
  set pin [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
  return [[$inst findITerm $pin] getNet]
}

proc latest_leaf {pins} {
  set latest -Inf
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

# Delay cells by their delay at the slow corner, largest first.
set delay_cells {
  0.90 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.45 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.20 sky130_fd_sc_hd__clkbuf_2
}
proc delay_cell {deficit} {
  global delay_cells
  foreach {delay cell} $delay_cells {
    if {$delay <= $deficit} {
      break
    }
  }
  return $cell
}

proc add_delay {deficit pin} {
  return [insert_buffer -buffer_cell [delay_cell $deficit] -load_pins [get_pins $pin] \
            -buffer_name clock_delay -net_name clock_delay]
}
