# Top global route and repair

source [file dirname [file normalize [info script]]]/load_corners.tcl

# Read the constraints on estimated wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# Reserve capacity
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route globally
# The lanes block M1 to M6 under their outline, so only M7 crosses them. FastRoute took no M7
# over a lane on this floorplan: a trial on the placed top left 94,234 of overflow after ten
# extra iterations, with the stream input nets routed on M3 and M5 through the lanes at zero
# capacity. CUGR routed the same nets straight over the lanes on M7 and left 1,396 in 55 s, so
# the top is routed with CUGR. The detailed router clears what overflow is left, and its
# violation count in the route stage is the check.
pin_access
proc route_globally {report} {
    global_route -use_cugr -allow_congestion -congestion_report_file $report -verbose
}
route_globally $reports/6_1_congestion.rpt

# Report on global-route parasitics
estimate_parasitics -global_routing
report_corner_slack grt_routed

# Repair on global-route parasitics
# Detailed routing raises slews on long nets beyond this estimate, so repair keeps a margin on
# the slew and capacitance limits and on hold. CUGR has no incremental mode, so the design is
# routed again after repair.
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $repair_displacement
check_placement -verbose
check_supplies
route_globally $reports/6_1_congestion_repair.rpt

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules and the kit no diode, so a violation here
# means that the rules changed, and layer jumpers are the only repair.
set antenna_report $reports/6_1_antenna.rpt
set violations [check_antennas -report_file $antenna_report]
if {$violations} {
    puts "grt: $violations antenna violations, repairing with jumpers"
    repair_antennas -jumper_only
    set violations [check_antennas -report_file $antenna_report]
    if {$violations} {
        error "grt: $violations antenna violations left, see $antenna_report"
    }
}
puts "grt: no antenna violation"

# Report
estimate_parasitics -global_routing
report_figures $reports/6_1_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_electrical.rpt
report_clock_arrival grt $reports/6_1_clock_arrival.rpt
report_corner_slack grt

write_db $::env(TOP_RESULT)
