# ============================================================================
# clock_picture.tcl : PNG of the clock nets' routing from the final DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# Only the clock nets and the macros are drawn.
save_image -resolution 4.0 \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock true} \
  $::env(IMAGE_FILE)
