# Top power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/settings.tcl

read_db $::env(TOP_FLOORPLAN_DB)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The rails join the M7 straps through stacked vias. Straps on M5 and M6 would take
# the tracks that the lane ports and the spine buses need.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# Join the lanes' M6 straps to the M7 straps. The grid's halo is narrower than the
# placement halo: the rail on the row edge next to a lane lies on the placement halo's
# edge, and a halo as wide would remove its via stacks up to M7 along the whole lane.
define_pdn_grid -name lanes -macro -cells spu_lane -voltage_domains CORE \
    -halo [list $pdn_lane_halo $pdn_lane_halo $pdn_lane_halo $pdn_lane_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(TOP_PDN_DB)
