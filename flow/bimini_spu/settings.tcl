# Top settings

# Floorplan, in um
set core_margin 1.08
set south_strip 6.0
set spine_height 60.0
set north_strip 13.5
set notch_floor_fraction 0.6
set notch_width_fraction [expr {1.0 / 3.0}]
set west_margin 43.2
set lane_channel 10.8
set lane_halo 1.08
set tap_distance 25

# Lane rows, west to east
set bottom_row_lanes {0 2 4 6 7}
set upper_row_lanes {1 3 5}

# Pins
set south_pin_layers {M7}
set north_lane_pin_layers {M7}
set north_column_pin_layers {M5 M7}
set west_pin_layers {M6}
set pin_track_step {M5 2 M6 2 M7 2}
set pin_depth 0.2
set west_pin_pitch 1.28

# Flop seeds for placement
set seed_density 0.5
set haul_block_width 60.0
set column_storage_width 100.0
# Density of stream 3's output registers under their pins at the top of the free column. At
# 1.0 the whole run of commit c78a98f had a band of rows at y 250 to 255 um filled to about 100%,
# and three of the detailed router's four last markers, supply shorts on M3, stood in it or at
# its lower edge (y 248.7 to 252.2 um).
set column_register_density 0.6

# Power grid
set rail_width 0.018
set m7_strap_width 0.288
set m7_strap_spacing 0.224
set m7_strap_pitch 5.4
set m7_strap_offset 1.35
# Halo of the lanes' power grid, less than lane_halo (see pdn.tcl)
set pdn_lane_halo 0.27

# V6 cuts stand 34 nm apart by default, and the sign-off deck wants 45 nm
# (V6.S.1-2-3), so every via array up to M7 is spread to a 78 nm pitch.
set m6_m7_cut_pitch 0.078

# Placement
set place_density 0.55
set max_fanout 24
set slew_margin 25
set scan_enable_tile 40.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set tready_buffer BUFx6f_ASAP7_75t_L
set lane_output_reach 80.0
set lane_output_buffer BUFx4f_ASAP7_75t_R
set top_scan_chains 4

# Routing
set stack_bottom_layer M1
set stack_top_layer M7
set signal_layers M2-M7
set clock_layers M4-M7
