# Top repair on global routes

source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/guides.tcl
set block [ord::get_db_block]

# Read the constraints on the global routes
# A new session estimates every net from its guides, the straight port guides included. The
# tree stage repaired hold on placement estimates. On the global routes of the whole run of
# commit af2b340, hold at the fast corner then missed by up to 26.5 ps (slice 3 into lane 6,
# the ring node's scan hops), and 1,348 endpoints lay under the 10 ps margin. The routed
# database of commit f936920 missed by 25.4 ps at sign-off.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
report_corner_slack repair_before
puts "repair_before: [sta::max_slew_violation_count] slew violations"

# Note each cell's master and place, each net's pins and each net's guides
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set cells_before [llength [$block getInsts]]
set pins_before [signal_net_pins]
set guides_before [save_guides]

# Repair slew, setup and hold
# Repaired nets take placement estimates, because the resizer cannot rebuild some nets from
# CUGR's guides (RSZ-0074). Setup repair only sizes and swaps, so that it takes out no hold
# buffer, and runs again after hold repair to win back what the hold buffers cost.
est::set_parasitics_src placement
repair_design -slew_margin $grt_slew_margin
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $grt_setup_margin
if {[catch {repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $grt_hold_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "repair: hold repair reached its buffer limit"
}
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $grt_setup_margin
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
report_corner_slack repair_repaired
puts "repair_repaired: [sta::max_slew_violation_count] slew violations"

# Legalize the new and resized cells
# Every other cell is locked, so that the global routes of the rest stay where they were.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $repair_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Find the nets that repair changed
set changed [changed_nets $cells $pins_before]
puts "repair: [dict size $changed] nets changed"

# Route globally again
# New nets have no guides, and CUGR has no incremental mode, so the whole design is routed
# again. Every unchanged net then gets its first guides back: in a trial on the whole run of
# commit af2b340 without that step, the second route spread the registers' clock arrivals at
# SS from 108 ps to 155 ps, and hold at FF read -67.8 ps on its guides.
set_global_routing_layer_adjustment $signal_layers 0.0
pin_access
global_route -use_cugr -allow_congestion -congestion_report_file $reports/6_1_repair_congestion.rpt -verbose
set restored [restore_guides $guides_before $changed]
puts "repair: first guides given back to $restored unchanged nets"
straighten_port_nets

# Check antennas on the global routes
set antenna_report $reports/6_1_repair_antenna.rpt
set violations [check_antennas -report_file $antenna_report]
if {$violations} {
    puts "repair: $violations antenna violations, repairing with jumpers"
    repair_antennas -jumper_only
    set violations [check_antennas -report_file $antenna_report]
    if {$violations} {
        error "repair: $violations antenna violations left, see $antenna_report"
    }
}
puts "repair: no antenna violation"

# Report
# These estimates read CUGR's own routes of the second global route, not the guides.
estimate_parasitics -global_routing
report_figures $reports/6_1_repair_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_1_repair_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_1_repair_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_repair_electrical.rpt
report_corner_slack repair

write_db $::env(TOP_RESULT)
