# ============================================================================
# readback_abstract.tcl : pins and shapes of the abstract or layout
# ============================================================================

set source $::env(SOURCE)
set input  $::env(INPUT)
if {$source ni {lef def}} {
  error "readback_abstract: SOURCE must be lef or def, not $source"
}
foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) $input] {
  if {![file readable $file]} {
    error "readback_abstract: $file is missing"
  }
}

# ---------------------------------------------------------------- views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {$source eq "lef"} {
  read_lef $input
} else {
  read_def $input
}

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set output [open $::env(OUT_FILE) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# ---------------------------------------------------------------- abstract
if {$source eq "lef"} {
  set master [$db findMaster illampu_bf]
  if {$master eq "NULL"} {
    error "readback_abstract: no macro illampu_bf in $input"
  }
  puts $output "class [$master getType]"
  puts $output "die 0.000 0.000 [um [$master getWidth]] [um [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    puts $output "pin $name [$mterm getSigType] [$mterm getIoType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $output "shape $name [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $output "obs [[$box getTechLayer] getName] [box_text $box]"
  }
  close $output
  puts "readback abstract: [llength [$master getMTerms]] pins in $input"
  exit 0
}

# ---------------------------------------------------------------- layout
set block [[$db getChip] getBlock]
set die [$block getDieArea]
puts $output "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $output "pin $name [$bterm getSigType] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $output "shape $name [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $masters]] {
  puts $output "master $name [dict get $masters $name]"
}
puts $output "instances [llength [$block getInsts]]"
puts $output "nets [llength [$block getNets]]"
close $output
puts "readback layout: [llength [$block getBTerms]] pins, [llength [$block getInsts]] instances in $input"
