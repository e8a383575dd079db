# ============================================================================
# route_counts.tcl : open nets, supplies, antennas and markers of a layout
# ============================================================================

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set example_limit 20

# ---------------------------------------------------------------- signal nets
# A net that joins two pins or more needs a wire. Supply nets are left to
# the instance check below and to LVS.
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# ---------------------------------------------------------------- supply pins
set supply_pins 0
set unpowered_instances 0
set unpowered {}
foreach inst [$block getInsts] {
  set open 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      set open 1
    }
  }
  incr unpowered_instances $open
}

# ---------------------------------------------------------------- antennas
set antenna_nets [check_antennas]

# ---------------------------------------------------------------- router markers
# The router keeps its last violations in the database. A layout that was
# never routed in detail has no such category, and the line is left out.
set drc_markers ""
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set drc_markers [$category getMarkerCount]
  }
}

# ---------------------------------------------------------------- report
# The report is written in one piece at the end, so a run that stops
# early leaves none.
set lines {}
lappend lines [format "%-20s %d" signal_nets $signal_nets]
lappend lines [format "%-20s %d" unrouted_nets [llength $unrouted]]
lappend lines [format "%-20s %d" supply_pins $supply_pins]
lappend lines [format "%-20s %d" unpowered_instances $unpowered_instances]
lappend lines [format "%-20s %d" antenna_nets $antenna_nets]
if {$drc_markers ne ""} {
  lappend lines [format "%-20s %d" drc_markers $drc_markers]
}
foreach name [lrange $unrouted 0 [expr {$example_limit - 1}]] {
  lappend lines [format "%-20s %s" unrouted_net $name]
}
foreach name [lrange $unpowered 0 [expr {$example_limit - 1}]] {
  lappend lines [format "%-20s %s" open_supply_pin $name]
}

set report [open $::env(REPORT_FILE).new w]
puts $report [join $lines \n]
close $report
file rename -force $::env(REPORT_FILE).new $::env(REPORT_FILE)
puts [join $lines \n]
