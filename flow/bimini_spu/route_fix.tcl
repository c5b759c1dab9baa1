# Top route repair: the detailed router's last violations
# The route stage stops after ROUTE_END_ITER iterations, and has left a few violations, most
# of them shorts and spacing markers of a signal wire against a supply via stack. This stage
# takes up the wires of every signal net that a marker names, keeps every other wire, and
# routes those nets again on their own global-route guides. A round that leaves markers
# repeats on the nets that they name, with the nets within fix_window um of each marker
# taken up too, for at most fix_rounds rounds. The stage fails on a marker line it cannot
# read; markers that it cannot clear are left for the sign-off routing group to report.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/back_settings.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $::env(TOP_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

set fix_rounds 3
set fix_window 1.0

# Read a router report: a list of markers, each {type layer x_low y_low x_high y_high nets},
# where nets are the signal nets that the marker names
proc read_markers {path} {
    global block dbu
    set markers {}
    if {![file exists $path]} {
        error "route_fix: no router report at $path"
    }
    set handle [open $path]
    set type ""
    set nets {}
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[regexp {^\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
                    set inst [$block findInst $inst_name]
                    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
                } elseif {[regexp {^bterm:(.+)$} $source -> name]} {
                    set bterm [$block findBTerm $name]
                    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
                } elseif {[regexp {^inst:} $source]} {
                    continue
                } else {
                    error "route_fix: $path line $line_number: cannot read the source '$source'"
                }
                if {$net eq "NULL"} {
                    error "route_fix: $path line $line_number: '$source' names no net of the design"
                }
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                error "route_fix: $path line $line_number: a box before any violation type"
            }
            lappend markers [list $type $layer $x1 $y1 $x2 $y2 [lsort -unique $nets]]
            set type ""
        } else {
            error "route_fix: $path line $line_number: cannot read '$line'"
        }
    }
    close $handle
    return $markers
}

# Signal nets with a routed shape within a window around a marker
proc nets_near {marker window} {
    global block dbu
    lassign $marker type layer x1 y1 x2 y2
    set x_low [expr {round(($x1 - $window) * $dbu)}]
    set y_low [expr {round(($y1 - $window) * $dbu)}]
    set x_high [expr {round(($x2 + $window) * $dbu)}]
    set y_high [expr {round(($y2 + $window) * $dbu)}]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {$box eq "NULL" || [$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
            continue
        }
        lappend found $net
    }
    return $found
}

proc describe {marker} {
    lassign $marker type layer x1 y1 x2 y2 nets
    return [format "%s on %s at (%.3f, %.3f) um, nets %s" $type $layer $x1 $y1 \
        [expr {[llength $nets] ? [join [lmap net $nets {$net getName}] {, }] : "none"}]]
}

# The route stage writes no report when it leaves nothing, and then counts none
set markers [expr {[file exists $reports/6_route_drc.rpt] ? [read_markers $reports/6_route_drc.rpt] : {}}]
puts "route_fix: [llength $markers] markers left by the route stage"
set round 0
while {[llength $markers] && $round < $fix_rounds} {
    incr round
    set rip {}
    foreach marker $markers {
        puts "route_fix: round $round: [describe $marker]"
        foreach net [lindex $marker 6] {
            dict set rip [$net getName] $net
        }
        if {$round > 1} {
            foreach net [nets_near $marker $fix_window] {
                dict set rip [$net getName] $net
            }
        }
    }
    if {![dict size $rip]} {
        puts "route_fix: round $round: no marker names a signal net, so nothing can be routed again"
        break
    }
    set unguided 0
    dict for {name net} $rip {
        if {![llength [$net getGuides]]} {
            incr unguided
            puts "route_fix: net $name has no global-route guide"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {$unguided} {
        error "route_fix: $unguided nets to route again have no guide"
    }
    puts "route_fix: round $round: the wires of [dict size $rip] nets taken up"
    set report $reports/6_2_fix_drc_$round.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
    if {[file exists $report]} {
        set markers [read_markers $report]
    } else {
        set markers {}
    }
    puts "route_fix: round $round: [llength $markers] markers left"
}

foreach marker $markers {
    puts "route_fix: left: [describe $marker]"
}
puts "route_fix: [llength $markers] violations left after $round rounds"
set antennas [check_antennas -report_file $reports/6_2_fix_antenna.rpt]
puts "route_fix: $antennas antenna violations"

write_db $::env(TOP_RESULT)
