# Lane session on the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/settings.tcl
set reports $::env(LANE_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Load views and database
# Setup binds at the slow corner and hold at the fast one, so the typical corner is left out.
set corners {SS FF}
source $flow_dir/../common/corners.tcl
read_db $::env(LANE_INPUT)

# Set wire parasitics
# The platform takes 51 ohm/um for every clock wire, the value of a thin layer. The tree runs
# on M4 to M6, and M5 in the middle of that range has 19 ohm/um and 0.17 fF/um.
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Worst and total negative slack for each corner
proc report_corner_slack {stage} {
    foreach corner $::corners {
        foreach side {max min} check {setup hold} {
            set worst [sta::format_time [sta::worst_slack_scene $corner $side] 1]
            set total [sta::format_time [sta::total_negative_slack_scene_cmd $corner $side] 1]
            puts "$stage: $corner $check WNS $worst ps, TNS $total ps"
        }
    }
}
