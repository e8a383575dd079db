# ============================================================================
# pdn.tcl : illampu_bf power grid
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net $power_net  -pin_pattern {^VPWR$|^VPB$} -power
add_global_connection -net $ground_net -pin_pattern {^VGND$|^VNB$} -ground
add_global_connection -net $power_net  -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# ---------------------------------------------------------------- core grid
# Rails on met1, vertical straps on met4 and horizontal straps on met5,
# whose ends on the west and east die edges are the feed points.
define_pdn_grid -name core_grid -starts_with POWER -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
# met4 stops at the core edge, since running it out to the boundary would
# take it through the keep-out.
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------- macros
# met5 crosses each SRAM and drops onto the met4 ring inside it.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
