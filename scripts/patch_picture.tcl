# ============================================================================
# patch_picture.tcl : close-up PNG of a metal patch's nets
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# The patched nets are selected, and so drawn highlighted over the rest.
# Drawn from the layout before the patch, only the nets that it already
# holds are selected. Selection needs the GUI, so the script runs under
# -gui offscreen and ends with its own exit.
set block [ord::get_db_block]
set touched [open $::env(TOUCHED_NETS) r]
set selected 0
foreach name [split [string trim [read $touched]] "\n"] {
  if {[$block findNet $name] != "NULL"} {
    select -type Net -name $name -highlight 1
    incr selected
  }
}
close $touched
if {$selected == 0} {
  error "patch_picture: no touched net in $::env(DEF_FILE)"
}

save_image -area $::env(PICTURE_AREA) -resolution 0.5 \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
exit
