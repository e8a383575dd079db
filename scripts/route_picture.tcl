# ============================================================================
# route_picture.tcl : small PNG of the routed layout from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# Fill, taps and supply wires would hide the signal routes at this scale.
save_image -resolution 4.0 \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
