# ============================================================================
# settings.tcl : illampu_bf layout settings by stage
# ============================================================================

# ---------------------------------------------------------------- kit
set site_name         unithd
set tap_master        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance      14
set sram_master       sky130_sram_2kbyte_1rw1r_32x512_8
set power_net         VPWR
set ground_net        VGND
set signal_layers     met1-met4
set clock_layers      met3-met4
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
}

# ---------------------------------------------------------------- floorplan
# The outline is a 3:2 rectangle sized from the cell area and the macro
# count, so that the cells fill the open regions at the target density.
set die_aspect        1.5
set die_area_limit    7.0e6
set die_height_step   5.44
set core_margin_x     2.76
set core_margin_y     2.72
set target_density    0.55
set density_limit     0.75

set keepout_size      450.0
set strip_width       30.0
# The lane channel gives 30 um of the plan's 300 to the covariance channel,
# whose east-west buses overflowed global routing at 232 um.
set lane_channel      270.0
set write_channel     60.0
set row_channel_min   55.0
set east_logic_min    100.0
set macro_halo        2.0
set row_min_width     14.0

# Every macro edge carries pins, so no macro touches the core edge. The
# 30 um west gap serves the short-edge pins of the first column, and the
# 80 um column gaps carry the write nets of the far macro edges (60 um
# still overflowed between COV2 and COV3).
set west_gap          30.0
set column_gap        80.0

# A macro top edge 0.8 um above a multiple of 6.9 um leaves its met4 pins on
# free tracks of the row channels.
set macro_top_pitch   6.9
set macro_top_offset  0.8

# Pin-access strips and column gaps are capped so that only capture and
# write registers stay beside the macro pins. At 40 % global placement
# also filled them with logic of other units, whose nets turned round the
# macros' corners, where global routing overflowed.
set strip_max_density 20

# The north strip above the top macro row and the west gaps beside the
# west macro column run between a macro and the die edge, so their cells
# reach the rest of the logic only past their ends, at the macros'
# corners. With them at 40 % global routing overflowed there, and a net
# from a cell in a west gap ran round the macro (0.52 pF on a buf_2).
set edge_strip_max_density 10
set edge_strips {north_strip west_gap_*}

# Macros by wrapper hierarchy; the lane index is the first number behind "lane".
set weight_pattern    {u_sequencer.*lane*}
set window_pattern    {u_ingress.*}
set covariance_pattern {u_covariance.*}
set burst_pattern     {u_burst.*}

# ---------------------------------------------------------------- power grid
set rail_width        0.48
set strap_width       1.6
set met4_pitch        27.14
set met4_offset       13.57
# The turned BURST memory meets met5 only on its met4 rings, which lie
# across the straps. A VGND strap 3.4 um above each VPWR strap, and 25
# pitches across the ring pairs, put a strap of each supply on its ring.
set met5_pitch        27.145
set met5_offset       13.6
set met5_spacing      1.8

# ---------------------------------------------------------------- scan
# Clock-mux and reset-synchronizer flops stay plain.
set scan_exclude      {u_clkrst.*}
set scan_enable_port  scan_en

# ---------------------------------------------------------------- placement
set place_density     0.62
set place_seed        1

# Spare cells are named from this prefix, and no chain takes them.
set spare_prefix      spare_
