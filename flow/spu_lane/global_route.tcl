# Lane global route and repair

source [file dirname [file normalize [info script]]]/load_corners.tcl

# Read the constraints on estimated wires
# The port budgets count from the register nearest the mean clock arrival, which is picked as
# the SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)

# Reserve capacity
# A quarter of each layer is held back for the detailed router's vias and pin access, as in the
# platform's own setting.
set_global_routing_layer_adjustment $signal_layers 0.25

# Route globally, and stop on overflow
pin_access
set congestion $reports/6_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    puts "grt: global route overflows, see $congestion: $message"
    error $message
}
puts "grt: no overflow"

# Report on global-route parasitics
estimate_parasitics -global_routing
report_corner_slack grt_routed

# Repair on global-route parasitics
# A buffer driving 26 gates across 30 um came out of repair within 80% of the 320 ps slew limit
# and reached 331 ps once extracted, a rise of at least 29%, so repair keeps 40% of the slew
# limit in hand. Capacitance rose far less and keeps 20%.
# Hold must keep 10 ps after routing, because flat timing at the top reads 4 to 6 ps worse than
# the lane alone, and routing moved hold by up to 5 ps against this estimate. Repair therefore
# aims at 15 ps. The buffer budget is that of the tree stage.
set slew_margin 40
set cap_margin 20
set hold_margin 15
set hold_buffer_percent 30
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack grt_repaired

# Repair hold once more
# The first round ends at its margin, but legalizing 2,600 hold buffers and routing their nets
# again once took it from +10 to -12 ps at FF. A second round on the new routes repairs the few
# endpoints that this leaves short.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_hold.rpt
check_placement -verbose
check_supplies

# Report
estimate_parasitics -global_routing
report_figures $reports/6_1_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_1_hold_paths.rpt
report_corner_slack grt

write_db $::env(LANE_RESULT)
