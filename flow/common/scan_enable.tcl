# Scan enable timing in the shift mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

# Load the slow and fast corners with the extracted wires
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(LANE_ABSTRACT)] && $::env(LANE_ABSTRACT) ne ""} {
        read_liberty -corner $corner $::env(LANE_ABSTRACT)/spu_lane_$corner.lib
    }
}
read_db $::env(CHECK_INPUT)
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Find the scan enable pins of flops and clock gates
set enables [get_pins -hierarchical -filter "lib_pin_name == SE"]
set total [llength $enables]
if {$total == 0} {
    puts "scan_enable: FAIL, no SE pin found"
    exit 1
}
puts "scan_enable: $total SE pins in $::env(CHECK_INPUT)"

# At the top, add each lane's scan_en pin
# The lane's views carry a setup and a hold arc on scan_en against each clock, so that the top
# times its scan_en tree up to the lane, whose own sign-off times the rest.
set lane_pins {}
if {[info exists ::env(LANE_ABSTRACT)] && $::env(LANE_ABSTRACT) ne ""} {
    foreach lane [get_cells -hierarchical -filter "ref_name == spu_lane"] {
        lappend lane_pins [get_full_name $lane]/scan_en
    }
    if {[llength $lane_pins] == 0} {
        puts "scan_enable: FAIL, lane views were given but no lane was found"
        exit 1
    }
    set enables [concat $enables [get_pins $lane_pins]]
    set total [llength $enables]
    puts "scan_enable: [llength $lane_pins] lane scan_en pins added"
}

# Time every one of them from the port, setup at SS and hold at FF
set faults 0
foreach corner $corners side {max min} check {setup hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $side -corner $corner \
        -endpoint_path_count 1 -group_path_count [expr {$total + 1}] -unique_paths_to_endpoint]
    # Paths are grouped by the capturing clock, and a lane's pin is timed against both, so
    # endpoints are counted once
    set worst_at {}
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst_at $pin] || $slack < [dict get $worst_at $pin]} {
            dict set worst_at $pin $slack
        }
    }
    set count [dict size $worst_at]
    if {$count == 0} {
        puts "scan_enable: FAIL, no $check path from scan_en at $corner"
        incr faults
        continue
    }
    set worst [tcl::mathfunc::min {*}[dict values $worst_at]]
    puts [format "scan_enable: %s at %s, %d of %d SE pins timed, worst slack %.1f ps" $check $corner $count $total $worst]
    if {$count < $total} {
        puts "scan_enable: FAIL, [expr {$total - $count}] SE pins have no $check path from scan_en at $corner"
        incr faults
    }
    if {[llength $lane_pins]} {
        set lane_slacks {}
        foreach pin $lane_pins {
            if {[dict exists $worst_at $pin]} {
                lappend lane_slacks [dict get $worst_at $pin]
            }
        }
        if {[llength $lane_slacks] < [llength $lane_pins]} {
            puts "scan_enable: FAIL, [expr {[llength $lane_pins] - [llength $lane_slacks]}] of [llength $lane_pins] lane scan_en pins have no $check path at $corner"
            incr faults
        } else {
            puts [format "scan_enable: %s at %s, %d lane scan_en pins timed, worst slack %.1f ps" $check $corner \
                [llength $lane_slacks] [tcl::mathfunc::min {*}$lane_slacks]]
        }
    }
}
if {$faults} {
    exit 1
}
puts "scan_enable: pass, every SE pin is timed from scan_en at both corners"
