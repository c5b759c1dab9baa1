# Lane session for timing work

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/settings.tcl
set reports $::env(LANE_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Load views, database and constraints
source $flow_dir/../common/corners.tcl
read_db $::env(LANE_INPUT)
read_constraints $::env(LANE_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
