# Flat timing across the lane boundary

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit.tcl
source $script_dir/../flow/common/checks.tcl
set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set tag ${view}_${mode}_$corner
file mkdir $reports

proc fail {message} {
    puts "flat: FAIL, could not run: $message"
    exit 2
}

proc need {path what} {
    if {$path eq "" || ![file isfile $path]} {
        fail "no $what $path"
    }
    return $path
}

# Load one corner
# With several corners loaded, a lane view would take the slow corner's figures.
set corners [list $corner]
source $script_dir/../flow/common/corners.tcl

# Link the top with the lane netlist, or with the lane's timing view
set top_netlist [need $::env(FLAT_TOP_NETLIST) "top netlist"]
if {$view eq "flat"} {
    read_verilog [need $::env(FLAT_LANE_NETLIST) "lane netlist"]
} else {
    read_liberty -corner $corner [need $::env(FLAT_LANE_LIB) "lane Liberty view"]
}
read_verilog $top_netlist
link_design -no_black_boxes bimini_spu

set lanes [lsort -dictionary [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
    fail "the top holds [llength $lanes] lane instances"
}
foreach lane $lanes {
    set hierarchical [get_property [get_cells $lane] is_hierarchical]
    if {$hierarchical != ($view eq "flat")} {
        fail "$lane is not linked to the lane [expr {$view eq "flat" ? "netlist" : "view"}]"
    }
}
puts "flat: $tag linked, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, each lane's by its instance path
if {$view eq "flat"} {
    set lane_spefs $::env(FLAT_LANE_SPEFS)
    foreach lane $lanes {
        if {![dict exists $lane_spefs $lane]} {
            fail "no parasitics named for $lane"
        }
        read_spef -path $lane [need [dict get $lane_spefs $lane] "parasitics of $lane"]
        puts "flat: read [dict get $lane_spefs $lane] into $lane"
    }
}
read_spef [need $::env(FLAT_TOP_SPEF) "top parasitics"]
puts "flat: read $::env(FLAT_TOP_SPEF)"

# Read the joined parasitics of the nets that cross a lane pin
# OpenSTA keeps only one side of such a net from the files above, so the net is read again whole.
if {$view eq "flat"} {
    read_spef [need $::env(FLAT_BOUNDARY_SPEF) "boundary parasitics"]
    puts "flat: read $::env(FLAT_BOUNDARY_SPEF)"
}

# Stop on any driver without parasitics
set annotation [with_output_to_variable annotation_text {
    report_parasitic_annotation -report_unannotated
}]
set annotation_file $reports/${tag}_annotation.rpt
set handle [open $annotation_file w]
puts $handle $annotation_text
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial]} {
    fail "no annotation counts in $annotation_file"
}

# Leave out outputs that are not connected, such as those of the tree's dummy loads
# The count stops at 100 connected drivers, which is already a miss.
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation_text] 1]
set loaded 0
foreach name [split [string trim $section] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
        incr loaded
        if {$loaded >= 100} {
            break
        }
    }
}
puts "flat: $unannotated unannotated drivers, of which [expr {$loaded >= 100 ? "at least 100" : $loaded}]\
    are connected, and $partial partially annotated drivers"
set unannotated $loaded

# Stop here when whole nets lack parasitics, since no slack would mean anything
if {$loaded >= 100} {
    set handle [open $::env(FLAT_RESULT) w]
    puts $handle "unannotated_drivers [expr {$loaded + $partial}]"
    close $handle
    puts "flat: FAIL $tag at least [expr {$loaded + $partial}] drivers without parasitics"
    exit 1
}

# Read the top's constraints for the mode
# The lane SDC derates the typical-only register file by 10%. The top SDC sees no macro, so the
# flat session adds that derate for the macros inside the lanes.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_constraints $::env(FLAT_SDC)
if {$view eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro_masters]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro_masters]
}
puts "flat: clocks $::env(FLAT_CLOCKS)"

# Collect the figures
set results {}
proc figure {name value} {
    dict set ::results $name $value
    puts [format "flat: %s %-44s %s" $::tag $name $value]
}

proc path_line {path_end} {
    return [format "%9.1f ps  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Worst and total negative slack
foreach side {max min} check {setup hold} {
    figure ${check}_wns [sta::format_time [sta::worst_slack_cmd $side] 1]
    figure ${check}_tns [sta::format_time [sta::total_negative_slack_cmd $side] 1]
}
figure unannotated_drivers [expr {$unannotated + $partial}]

# Lane pins of each direction, clocks aside
set boundary {}
foreach lane $lanes {
    foreach direction {input output} {
        dict set boundary $lane $direction {}
    }
    foreach pin [get_pins $lane/*] {
        set direction [get_property $pin direction]
        if {[get_property $pin name] ni {clk ring_clk} && $direction in {input output}} {
            dict with boundary $lane {
                lappend $direction $pin
            }
        }
    }
}

# Path options across lane pins
# A lane view's inputs are endpoints, so paths end there. Every other lane pin lies on the path.
proc across {direction pins} {
    if {![llength $pins]} {
        fail "no lane $direction pins"
    }
    if {$::view eq "abstract" && $direction eq "input"} {
        return [list -to $pins]
    }
    return [list -through $pins]
}

# Worst slack into and out of each lane
foreach lane $lanes {
    foreach direction {input output} {
        set options [across $direction [dict get $boundary $lane $direction]]
        foreach side {max min} check {setup hold} {
            set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options]
            figure ${lane}_${direction}_$check \
                [expr {[llength $path_ends] ? [format %.1f [get_property [lindex $path_ends 0] slack]] : "none"}]
        }
    }
}

# Report the worst paths across the lane boundary
set handle [open $reports/${tag}_boundary_paths.rpt w]
foreach direction {input output} {
    set pins {}
    foreach lane $lanes {
        lappend pins {*}[dict get $boundary $lane $direction]
    }
    set options [across $direction $pins]
    foreach side {max min} check {setup hold} {
        set path_ends [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1 \
            -sort_by_slack {*}$options]
        puts "flat: $tag worst $check paths across lane ${direction}s"
        puts $handle "Worst $check paths across lane ${direction}s"
        foreach path_end [lrange $path_ends 0 4] {
            puts "flat:   [path_line $path_end]"
        }
        foreach path_end $path_ends {
            puts $handle [path_line $path_end]
        }
        puts $handle ""
        report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -digits 1 \
            -fields {slew cap fanout} {*}$options > $reports/${tag}_${direction}_${check}_detail.rpt
    }
}
close $handle

# Write the figures
set handle [open $::env(FLAT_RESULT) w]
dict for {name value} $results {
    puts $handle "$name $value"
}
close $handle
puts "flat: wrote $::env(FLAT_RESULT)"

# Judge the binding side of the corner
# Setup binds at the slow corner and hold at the fast one.
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set failures {}
if {[dict get $results unannotated_drivers] > 0} {
    lappend failures "[dict get $results unannotated_drivers] drivers without parasitics"
}
if {[dict get $results ${check}_wns] < 0} {
    lappend failures "$check WNS [dict get $results ${check}_wns] ps"
}
if {[llength $failures]} {
    puts "flat: FAIL $tag [join $failures {, }]"
    exit 1
}
puts "flat: PASS $tag $check WNS [dict get $results ${check}_wns] ps, TNS [dict get $results ${check}_tns] ps"
