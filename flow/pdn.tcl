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
# Rails on met1, vertical straps on met4 and horizontal straps on met5. Both
# strap layers run out to the die edges, whose strap ends are the feed
# points; the keep-out's obstructions cut them short of it.
define_pdn_grid -name core_grid -starts_with POWER -pins {met4 met5}
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset \
  -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset \
  -spacing $met5_spacing -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------- macros
# met5 drops onto each SRAM's met4 ring. The met3 ring of a turned SRAM is
# not used, since met4 wires of the array cross it.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
