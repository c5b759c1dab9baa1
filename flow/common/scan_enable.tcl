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

# Time every one of them from the port, setup at SS and hold at FF
set faults 0
foreach corner $corners side {max min} check {setup hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $side -corner $corner \
        -endpoint_path_count 1 -group_path_count [expr {$total + 1}] -unique_paths_to_endpoint]
    set count [llength $paths]
    if {$count == 0} {
        puts "scan_enable: FAIL, no $check path from scan_en at $corner"
        incr faults
        continue
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "scan_enable: %s at %s, %d of %d SE pins timed, worst slack %.1f ps" $check $corner $count $total $worst]
    if {$count < $total} {
        puts "scan_enable: FAIL, [expr {$total - $count}] SE pins have no $check path from scan_en at $corner"
        incr faults
    }
}
if {$faults} {
    exit 1
}
puts "scan_enable: pass, every SE pin is timed from scan_en at both corners"
