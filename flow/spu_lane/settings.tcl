# Lane flow settings

# Design
set design_top spu_lane
set scan_chains 2

# Floorplan

# Outline
# Fixed from the first synthesis of the base netlist (make lane-outline): 27,129 cells of
# 4,123.3 um2, and 2,214.7 um2 of the eight macros inside the core. At 44% utilization over the
# core outside the macros the core needs 4,123.3 / 0.44 + 2,214.7 = 11,585.7 um2, which at 3:2
# with the margins below gives 2,445 sites by 325 rows, an outline of 132.462 x 88.290 um.
# It must not change for later netlists.
set target_utilization 0.44
set die_width 132.462
set die_height 88.290

# Placement grid
# The core stands one row in from the north and south edges and four sites in from the others,
# so that no rail or strap reaches the boundary.
set site_width 0.054
set row_height 0.270
set core_margin_x 0.216
set core_margin_y 0.270

# Line buffer macros
set macro_master fakeregfile_128x64
set macro_width 8.360
set macro_height 33.600

# Macro keep-outs
# The pin edge keeps 1.08 um (22 M5 tracks) clear, so that each M4 pin, 0.144 um from the next,
# can reach its via up to M5 beside the macro. Four rows above each macro leave room for the
# ends of the cut rows and the macro grid.
set macro_pin_keepout 1.080
set macro_top_keepout 1.080

# Narrowest channel between the pin edges of a pair
# A pair brings 2 x (64 read data + 80 write and control) = 288 signals out of its channel.
# M3 and M5 give 46.6 vertical tracks per um after the straps, and half of them are kept for
# the cells in the channel, so the escapes need 288 / 23.3 = 12.4 um, plus the two pin-edge
# keep-outs. The hold buffers, about five for each of the 160 macro inputs of a pair (58 um2),
# fit in that width at half density. The backs of neighbouring pairs abut, and the channels
# share the rest of the width.
set macro_channel_min 14.580

# Port pins
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_width 0.024
set pin_length 0.192
set pin_min_tracks 2

# Well taps
set tap_distance 25

# Power grid
# Straps every 20 rows on M5 and M6, as wide as the kit's own M5 and M6 grid.
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
set m6_strap_offset 0.513

# Routing
# M1 holds the rails and the cell pins, so signals route on M2 and up. Nothing goes above M6.
set stack_bottom_layer M1
set stack_top_layer M6
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62
