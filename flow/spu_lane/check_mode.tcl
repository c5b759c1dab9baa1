# Lane constraint check for one mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/checks.tcl

# Load the slow corner alone
set corners {SS}
source $flow_dir/../common/corners.tcl
read_db $::env(LANE_INPUT)

# Read and check the constraints
# scan_en stays free as in the rest of the flow. Held at 1, it would stop every clock gate in
# OpenSTA and leave the gated registers unclocked.
set ::scan_enable_free 1
read_constraints $::env(LANE_SDC)
check_constraints $::env(LANE_REPORT)
