# Clock arrival at the port registers

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit.tcl
source $script_dir/../flow/common/checks.tcl
set level $::env(MEASURE_LEVEL)
source $script_dir/../flow/[dict get {lane spu_lane top bimini_spu} $level]/settings.tcl
set corner $::env(MEASURE_CORNER)
set_thread_count $::env(THREADS)

# Port registers stay within 5% of the period of the mean arrival at all registers, with a
# floor of 30 ps, at every corner. The port budgets count from that mean.
set offset_fraction 0.05
set offset_floor 30.0

proc fail {message} {
    puts "clocks: FAIL, could not run: $message"
    exit 2
}

foreach name {MEASURE_INPUT MEASURE_SDC} {
    if {![file isfile $::env($name)]} {
        fail "no file $::env($name)"
    }
}

# Load one corner
# With several corners loaded, a lane view would take the slow corner's figures.
set corners [list $corner]
source $script_dir/../flow/common/corners.tcl
if {$level eq "top"} {
    if {![info exists ::env(MEASURE_LANE_LIB)] || ![file isfile $::env(MEASURE_LANE_LIB)]} {
        fail "no lane Liberty view for $corner"
    }
    read_liberty -corner $corner $::env(MEASURE_LANE_LIB)
}
read_db $::env(MEASURE_INPUT)
set block [ord::get_db_block]

# Read or estimate the parasitics
# A placed tree has no wires yet, so its nets take the M5 values, the middle of the tree's layers.
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
if {$spef ne ""} {
    if {![file isfile $spef]} {
        fail "no parasitics $spef"
    }
    read_spef $spef
    puts "clocks: $level $corner $::env(MEASURE_INPUT) with $spef"
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    puts "clocks: $level $corner $::env(MEASURE_INPUT) with parasitics estimated from placement"
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_constraints $::env(MEASURE_SDC)

# Find the registers that take or drive a port
# Clocks and scan ports are left out, since scan_en is a constant and the chains shift only in test.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set port_cells [get_full_name $cell] 1
}
puts "clocks: [llength $inputs] inputs and [llength $outputs] outputs reach [dict size $port_cells] cells"

# Arrival of the rising clock at a pin in ps, midway between early and late
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Measure every clock
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        fail "$name is not propagated"
    }
    set period [get_property $clock period]
    set all_times {}
    set port_times {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters} {
            continue
        }
        set time [arrival $pin]
        lappend all_times $time
        if {[dict exists $port_cells [get_full_name $cell]]} {
            lappend port_times [list $time [get_full_name $pin]]
        }
    }
    if {![llength $all_times]} {
        fail "$name reaches no register"
    }
    if {![llength $port_times]} {
        fail "$name reaches no port register"
    }

    set centre [mean $all_times]
    puts [format "clocks: %s %s insertion delay %.1f ps mean, %.1f to %.1f ps, %d registers" $corner $name \
        $centre [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] [llength $all_times]]

    set times [lmap entry $port_times {lindex $entry 0}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clocks: %s %s port registers %d, min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" \
        $corner $name [llength $times] $low [mean $times] $high [expr {$high - $low}]]

    # List the port registers furthest from the mean
    set ranked [lsort -real -decreasing -index 0 [lmap entry $port_times {
        list [expr {abs([lindex $entry 0] - $centre)}] {*}$entry
    }]]
    foreach entry [lrange $ranked 0 2] {
        lassign $entry offset time pin
        puts [format "clocks: %s %s   %-60s %.1f ps, %+.1f ps from the mean" $corner $name $pin $time \
            [expr {$time - $centre}]]
    }

    set offset [lindex $ranked 0 0]
    set limit [expr {max($offset_fraction * $period, $offset_floor)}]
    set verdict [expr {$offset <= $limit ? "PASS" : "FAIL"}]
    puts [format "clocks: %s %s %s port register offset %.1f ps from the mean (target at most %.1f ps)" \
        $verdict $corner $name $offset $limit]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

if {$failures} {
    puts "clocks: FAIL, $failures missed"
    exit 1
}
puts "clocks: PASS"
