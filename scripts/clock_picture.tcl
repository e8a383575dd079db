# ============================================================================
# clock_picture.tcl : PNG of the routed clock trees from the DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# Cells, signal and supply wires go, so the clock wires and the macros stay.
save_image -resolution 4.0 \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Reset false} \
  $::env(IMAGE_FILE)
