# Top global route

source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/guides.tcl

# Read the constraints on estimated wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# Route globally
# The lanes block M1 to M6 under their outline, so only M7 crosses them. FastRoute took no M7
# over a lane on this floorplan: a trial on the placed top left 94,234 of overflow after ten
# extra iterations, with the stream input nets routed on M3 and M5 through the lanes at zero
# capacity. CUGR routed the same nets straight over the lanes on M7 and left 1,354 in 56 s, so
# the top is routed with CUGR.
# After the tree, the free column that holds output FIFO 3 and its pins, 36 um wide, is the
# bottleneck: with a quarter of each layer held back, CUGR left 30,410 of overflow and sent 515
# nets on detours of over 100 um around it; with nothing held back, 9,453 and 111 nets (trials
# on the tree database of the lane views of the third pass). No capacity is therefore held
# back, and the detailed router's violation count in the route stage is the check.
# This replaces the tree stage's routing_adjustment of 0.25, which stays in the shared settings
# so that the tree stage's inputs are unchanged.
set_global_routing_layer_adjustment $signal_layers 0.0
pin_access
global_route -use_cugr -allow_congestion -congestion_report_file $reports/6_1_congestion.rpt -verbose

# Straighten the stream port nets
straighten_port_nets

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
# These estimates read CUGR's own routes, with the detours of the straightened port nets.
estimate_parasitics -global_routing
report_figures $reports/6_1_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_electrical.rpt
report_clock_arrival grt $reports/6_1_clock_arrival.rpt
report_corner_slack grt

write_db $::env(TOP_RESULT)
