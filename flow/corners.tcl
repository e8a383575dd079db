# ============================================================================
# corners.tcl : slow and fast timing corners for repair
# ============================================================================

# The slow corner times setup and the fast one hold. The SRAM has a typical
# view only, so both corners read it.
set cell_lib_dir [file dirname $::env(CELL_LIB)]
set corner_libs [dict create \
  ss [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib] \
  ff [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]]

proc read_corner_libraries {} {
  global corner_libs
  define_corners {*}[dict keys $corner_libs]
  foreach {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}

# Setup and hold slack of each corner, worst and total.
proc report_corner_slack {label} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
