# Top session on the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/settings.tcl
source $flow_dir/back_settings.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Load views and database
# Setup binds at the slow corner and hold at the fast one. Each corner takes the lane view
# written at that corner, because one view serving both would hide hold at the lane ports.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(LANE_ABSTRACT)/spu_lane_$corner.lib
}
read_db $::env(TOP_INPUT)

# Set wire parasitics
# The platform's clock wire value of 51 ohm/um is that of a thin layer. The tree runs on M4
# to M7, and M5 in that range has 19 ohm/um and 0.17 fF/um.
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Keep the scan enable free
# The functional SDC then drops only its setup check, so that the shift paths get hold repair.
set ::scan_enable_free 1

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

# Early and late clock tree paths of a lane view in ps, from its rising arcs
proc lane_tree_paths {clock corner} {
    if {[info exists ::lane_tree_paths($clock,$corner)]} {
        return $::lane_tree_paths($clock,$corner)
    }
    set path $::env(LANE_ABSTRACT)/spu_lane_$corner.lib
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "lane view $path is not in ps"
    }
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "lane view $path has no pin $clock"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set delays {}
    foreach side {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
        if {![regexp $pattern $pin_text -> delay]} {
            error "lane view $path gives $clock no ${side}_clock_tree_path"
        }
        lappend delays $delay
    }
    set ::lane_tree_paths($clock,$corner) $delays
    return $delays
}

# Lane insertion delay in ps, midway between the early and late paths
proc lane_insertion {clock corner} {
    lassign [lane_tree_paths $clock $corner] early late
    return [expr {($early + $late) / 2.0}]
}

# Clock arrival at the top's registers and at the lane clock pins
# A lane pin's arrival plus the lane's own insertion delay, from the clock tree path of its
# view, gives the arrival at the lane's registers, which the tree balances against the top's.
proc report_clock_arrival {stage report} {
    set handle [open $report w]
    set registers [::clock_arrival::latencies [concat $::macro_masters spu_lane]]
    foreach clock {clk ring_clk} {
        foreach corner $::corners {
            set times {}
            dict for {pin corner_times} [dict get $registers $clock] {
                lappend times [expr {[dict get $corner_times $corner] * 1e12}]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%s %s %s top registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d registers" \
                $stage $corner $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
            puts $line
            puts $handle $line
            set lanes [lmap cell [get_cells -filter "ref_name == spu_lane" *] {get_full_name $cell}]
            foreach lane [lsort $lanes] {
                set pin [lindex [get_pins $lane/$clock] 0]
                set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
                set inside [lane_insertion $clock $corner]
                set line [format "%s %s %s %s pin %.1f ps, with the lane's %.1f ps %.1f ps, %+.1f ps from the top mean" \
                    $stage $corner $clock $lane [expr {$arrival * 1e12}] $inside \
                    [expr {$arrival * 1e12 + $inside}] [expr {$arrival * 1e12 + $inside - $mean}]]
                puts $line
                puts $handle $line
            }
        }
    }
    close $handle
}
