# Top detailed route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/back_settings.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $::env(TOP_INPUT)

# Route on the global routes
# Signals start on M2 because M1 holds the rails and the cell pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations $reports/6_route_drc.rpt
# The run stops after ROUTE_END_ITER iterations (30 unless the make variable says otherwise),
# so that the stage ends within a session when congestion leaves violations that later
# iterations clear slowly; the count below shows what is left.
detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)

# Count the router's violations
set count 0
if {[file exists $violations]} {
    set handle [open $violations]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route: $count violations left by the router, see $violations"

# Check antennas on the routed wires
set antennas [check_antennas -report_file $reports/6_route_antenna.rpt]
puts "route: $antennas antenna violations"

write_db $::env(TOP_RESULT)
