# ============================================================================
# readback_model.tcl : timing model linked under a top
# ============================================================================

set model $::env(MODEL_LIB)
foreach file [list $model $::env(PINS_FILE)] {
  if {![file readable $file]} {
    error "readback_model: $file is missing"
  }
}

# ---------------------------------------------------------------- abstract pins
set abstract [open $::env(PINS_FILE) r]
set lef_pins [dict create]
while {[gets $abstract line] >= 0} {
  if {[lindex $line 0] eq "pin" && [lindex $line 2] eq "SIGNAL"} {
    dict set lef_pins [lindex $line 1] [string tolower [lindex $line 3]]
  }
}
close $abstract
if {[dict size $lef_pins] == 0} {
  error "readback_model: no signal pins in $::env(PINS_FILE)"
}

# ---------------------------------------------------------------- top
# Every abstract pin is wired out under its own name, buses by range.
set ports [dict create]
dict for {pin direction} $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
    if {[dict exists $ports $base]} {
      lassign [dict get $ports $base] direction low high
      dict set ports $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set ports $base [list $direction $bit $bit]
    }
  } else {
    dict set ports $pin [list $direction "" ""]
  }
}

set top_file [file join $::env(OUT_DIR) [file rootname [file tail $model]]_top.v]
set top [open $top_file w]
puts $top "module readback_top ([join [dict keys $ports] {, }]);"
dict for {name entry} $ports {
  lassign $entry direction low high
  set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  puts $top "  $direction $range$name;"
}
set connections [lmap name [dict keys $ports] {string cat ".$name" "($name)"}]
puts $top "  illampu_bf u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

# ---------------------------------------------------------------- link
read_liberty $model
read_verilog $top_file
link_design readback_top

set cells [get_lib_cells */illampu_bf]
if {[llength $cells] != 1} {
  error "readback_model: [llength $cells] cells illampu_bf in $model"
}
set library [get_name [get_property [lindex $cells 0] library]]
set instance_pins [llength [get_pins u_block/*]]

# ---------------------------------------------------------------- pins
set library_pins [get_lib_pins -of_objects [lindex $cells 0]]
set buses 0
set model_pins [dict create]
foreach port $library_pins {
  if {[$port is_bus]} {
    incr buses
    continue
  }
  dict set model_pins [get_name $port] [get_property $port direction]
}

set failures {}
dict for {pin direction} $lef_pins {
  if {![dict exists $model_pins $pin]} {
    lappend failures "abstract pin $pin not in the model"
  } elseif {[dict get $model_pins $pin] ne $direction} {
    lappend failures "$pin is [dict get $model_pins $pin] in the model, $direction in the abstract"
  }
}
dict for {pin direction} $model_pins {
  if {![dict exists $lef_pins $pin]} {
    lappend failures "model pin $pin not in the abstract"
  }
}
if {$instance_pins != [dict size $lef_pins]} {
  lappend failures "$instance_pins instance pins linked, [dict size $lef_pins] abstract pins"
}

set output [open $::env(OUT_FILE) w]
puts $output [format "%-15s %s" library $library]
puts $output [format "%-15s %s" library_pins [llength $library_pins]]
puts $output [format "%-15s %s" buses $buses]
puts $output [format "%-15s %s" bits [dict size $model_pins]]
puts $output [format "%-15s %s" abstract_pins [dict size $lef_pins]]
puts $output [format "%-15s %s" linked_pins $instance_pins]
puts $output [format "%-15s %s" differences [llength $failures]]
close $output

if {[llength $failures] > 0} {
  puts "READBACK FAIL model $library: [llength $failures] differences"
  puts [join [lrange $failures 0 9] "\n"]
  exit 1
}
puts "readback model $library: [llength $library_pins] library pins, $buses buses, linked"
