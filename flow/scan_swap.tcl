# ============================================================================
# scan_swap.tcl : plain flip-flops to their scan twins
# ============================================================================

# Each sky130_fd_sc_hd__df* flop becomes the sdf* cell of the same drive,
# keeping its name. SCE goes to the scan enable port, and SCD to the flop's
# own output (its data input where Q is open) until the chains are
# stitched after placement.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net $scan_enable_port"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]*_[0-9]+)$} $master_name -> base]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    error "scan_swap: $master_name of $name has no scan twin"
  }
  set loop_net [[$inst findITerm Q] getNet]
  if {$loop_net eq "NULL"} {
    set loop_net [[$inst findITerm D] getNet]
  }

  # The scan cell has two pins more, so it replaces the flop under its name.
  set raw_name [$inst getName]
  $inst rename "${raw_name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $raw_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $loop_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept kept plain"
