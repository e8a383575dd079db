# ============================================================================
# metal_patch.tcl : spare cell connections of a metal-only patch
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- patch file
set patch [open $::env(ECO_PATCH) r]
set statements {}
set line_number 0
foreach line [split [read $patch] "\n"] {
  incr line_number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    net     { set size 2 }
    connect { set size 4 }
    default { set size 0 }
  }
  if {[llength $words] != $size} {
    error "metal_patch: line $line_number of $::env(ECO_PATCH) not understood: $line"
  }
  lappend statements $words
}
close $patch

# ---------------------------------------------------------------- connections
# A spare keeps its place and its dont_touch mark; only its pins move from
# the cluster's tie net to the patch's nets. Each net that gains or loses a
# pin is rerouted, and every other net keeps its wires.
set touched [dict create]
set cells [dict create]
foreach words $statements {
  if {[lindex $words 0] eq "net"} {
    set name [lindex $words 1]
    if {[$block findNet $name] ne "NULL"} {
      error "metal_patch: net $name already exists"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set touched $name 1
    continue
  }

  lassign $words - inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_patch: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal_patch: no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "metal_patch: $inst_name/$pin_name is already on $net_name"
    }
    dict set touched [$old getName] 1
  }

  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held_net [list $old $net] {
    if {$held_net ne "NULL"} {
      $held_net setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched $net_name 1
  dict set cells $inst_name [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- touched wires
set list_file [open [stage_file touched_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list_file $name
}
close $list_file

set cell_file [open [stage_file patch_cells.txt] w]
foreach name [lsort [dict keys $cells]] {
  puts $cell_file "$name [dict get $cells $name]"
}
close $cell_file

puts [format "metal_patch: %d statements, %d cells, %d nets to route" \
        [llength $statements] [dict size $cells] [dict size $touched]]

write_def [stage_file patched.def]
