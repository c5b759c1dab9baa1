# Top ECO on the routed database

source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/guides.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO settings
# Hold is repaired to a 5 ps margin on routed wires, where the tree stage used 10 ps on
# estimated ones, and with at most 10% more buffers.
set eco_hold_margin 5
set eco_hold_buffer_percent 10
set eco_route_attempts 3
# The lane clock chains are left as the tree stage set them. In the trial on the whole run of
# commit f936920 (runs/top_tenth_pass.rst), trimming them and repairing together took setup at
# SS from -21.9 ps to -74.4 ps. The trim is the one edit there that moves clock arrivals at
# the lanes' pins, so the stage leaves it out and lets hold repair mend the lanes' input pins.
set eco_trim_lane_clocks 0

proc elapsed {start} {
    return [expr {[clock seconds] - $start}]
}

# Read the routed wires
# The kit has one set of extraction rules, so every corner reads the same extraction.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {tag} {
    global kit_dir reports corners
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef $reports/6_eco_$tag.spef
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

proc report_electrical {stage report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
        [sta::max_fanout_violation_count] fanout violations"
}

set step [clock seconds]
read_routed_parasitics before
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
report_clock_arrival eco_before $reports/6_eco_clock_arrival_before.rpt
report_corner_slack eco_before
report_electrical eco_before $reports/6_eco_electrical_before.rpt
set antennas_before [check_antennas -report_file $reports/6_eco_antenna_before.rpt]
puts "eco_before: $antennas_before antenna violations"
puts "eco: extraction and reports in [elapsed $step] s"

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
                && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set unrouted_before [unrouted_nets]
puts "eco_before: $unrouted_before nets without wires"

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note each cell's master and place, each net's pins and each net's guides
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [signal_net_pins]
set guides_before [save_guides]

# Estimate only the changed nets
# Placement estimates go to the nets that the repairs change, and every other net keeps its
# extracted parasitics. Global-route estimates would fail on CUGR's guides (RSZ-0074).
est::set_parasitics_src placement

# Trim the delay buffers beside each lane clock pin
# The tree stage set each chain on wires estimated from placement. Each pin is to arrive the
# lane's insertion delay before the mean of the top's registers at the slow corner; a late pin
# loses buffers from its chain, down to none, and an early one gains them.
set delay_master [[ord::get_db] findMaster $lane_delay_buffer]
set changed_chains 0
if {$eco_trim_lane_clocks} {
    set registers [::clock_arrival::latencies [concat $macro_masters spu_lane]]
} else {
    puts "eco: lane clock chains kept as the tree stage set them"
}
foreach inst [$block getInsts] {
    if {!$eco_trim_lane_clocks || [[$inst getMaster] getName] ne "spu_lane"} {
        continue
    }
    foreach clock {clk ring_clk} {
        set iterm [$inst findITerm $clock]
        set times {}
        dict for {pin corner_times} [dict get $registers $clock] {
            lappend times [expr {[dict get $corner_times SS] * 1e12}]
        }
        set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [lane_insertion $clock SS]}]
        set pin [lindex [get_pins [$inst getName]/$clock] 0]
        set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock SS] * 1e12}]
        set steps [expr {int(round(($arrival - $target) / $lane_delay_step))}]
        set removed 0
        set added 0
        # Take out delay buffers that drive the pin
        while {$steps > 0} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match lane_clkdelay_* [[$driver getInst] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            set output [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            $iterm connect $input
            incr steps -1
            incr removed
        }
        # Add delay buffers beside an early pin
        while {$steps < 0} {
            set net [$iterm getNet]
            set name "lane_clkdelay_eco_[$inst getName]_${clock}_$added"
            set buffer [odb::dbInst_create $block $delay_master $name]
            lassign [centre [$iterm getBBox]] pin_x pin_y
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm connect $output
            incr steps
            incr added
        }
        if {$removed || $added} {
            incr changed_chains
        }
        puts [format "eco: %s/%s %+.1f ps from its target on routed wires, %d delay buffers out, %d in%s" \
            [$inst getName] $clock [expr {$arrival - $target}] $removed $added \
            [expr {$steps > 0 ? ", no more to take out" : ""}]]
    }
}
global_connect
puts "eco: $changed_chains lane clock chains changed"

# Repair slew, setup and hold on the routed wires
# Hold repair stops with RSZ-0060 when it reaches its buffer limit. The buffers it inserted
# stay, and the stage goes on with the misses left.
set step [clock seconds]
set cells_before [llength [$block getInsts]]
repair_design
report_electrical eco_design $reports/6_eco_electrical_repaired.rpt
repair_timing -setup
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "eco: hold repair reached its buffer limit"
}
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $cells_added cells added by repair in [elapsed $step] s"
report_corner_slack eco_repaired

# Place the new and resized cells
# Every other cell is locked, so that legalization moves no routed cell.
set step [clock seconds]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $repair_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco: placement in [elapsed $step] s"

# Take up the wires of every net that is new, has other pins, or reaches a cell that is new,
# resized or moved
# A kept wire can cover the pins of a cell that now stands under it, or end on a pin that
# another net took.
set rip {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set rip [$net getName] 1
        }
    }
}
set changed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set rip $name 1
        incr changed_nets
    }
}
proc take_up_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set ripped [take_up_wires [dict keys $rip]]
puts "eco: $changed_cells cells new, resized or moved, $changed_nets nets new or with other pins;\
    the wires of $ripped nets taken up"

# Keep the routed database where repair changed nothing
if {!$changed_cells && !$changed_nets} {
    puts "eco: nothing changed, the routed database is kept"
    write_db $::env(TOP_RESULT)
    exit
}

# Route globally again
# With FastRoute's incremental mode, which CUGR lacks, the detailed router of the trial on the
# whole run of commit f936920 reached 1,127,531 violations at 40% of its first iteration, where
# the route stage's first iteration ends with about 28,000. FastRoute cannot route this
# floorplan (see the global route stage), so CUGR routes the whole design again. Every net whose
# wires were kept then gets its own guides back, as in the repair stage on the global routes.
set step [clock seconds]
set_global_routing_layer_adjustment $signal_layers 0.0
pin_access
global_route -use_cugr -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt -verbose
set restored [restore_guides $guides_before $rip]
puts "eco: first guides given back to $restored unchanged nets"
straighten_port_nets
puts "eco: global route in [elapsed $step] s"

# Check that every net to be routed has guides
# The detailed router leaves a net without guides unrouted.
set unguided {}
foreach name [dict keys $rip] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] changed nets have no global route, [lrange $unguided 0 9]"
}
puts "eco: every changed net has a global route"

# Route again
# The router keeps the wires of every other net. A run that stops with DRT-1231 names a kept
# pin that lost its access points beside a new cell: its net's wires are taken up too and the
# router is run again. The error reaches Tcl as its code alone, so the pin is read from the
# run's log.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations $reports/6_eco_drc.rpt
proc route_changed_nets {} {
    detailed_route -output_drc $::violations -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
}
set step [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    file delete $violations
    set route_log $reports/6_eco_route_$attempt.log
    if {![catch {tee -file $route_log route_changed_nets} message]} {
        break
    }
    set handle [open $route_log]
    set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $handle] -> pin_name]
    close $handle
    if {!$found || $attempt >= $eco_route_attempts} {
        error "eco: detailed route stopped with $message, see $route_log"
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal
    set inst [$block findInst $inst_name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $terminal] getNet]}]
    if {$net eq "NULL"} {
        error "eco: DRT-1231 names $pin_name, which is on no net of the design"
    }
    puts "eco: attempt $attempt stopped at $pin_name without access, wires of [$net getName] taken up"
    take_up_wires [list [$net getName]]
}
puts "eco: detailed route in [elapsed $step] s, $attempt attempts"
set count 0
if {[file exists $violations]} {
    set handle [open $violations]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $count violations left by the router, see $violations"
set antennas [check_antennas -report_file $reports/6_eco_antenna.rpt]
puts "eco: $antennas antenna violations, $antennas_before before"

set unrouted [unrouted_nets]
puts "eco: $unrouted nets without wires, $unrouted_before before"

# Report on the routed wires
set step [clock seconds]
read_routed_parasitics after
report_clock_arrival eco_after $reports/6_eco_clock_arrival.rpt
report_corner_slack eco_after
report_electrical eco_after $reports/6_eco_electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_eco_hold_paths.rpt
puts "eco: extraction and reports in [elapsed $step] s"

# Stop on what sign-off would refuse
# The database is written first, so that a failed stage can be inspected.
write_db $::env(TOP_RESULT)
if {$count || $antennas > $antennas_before || $unrouted > $unrouted_before} {
    error "eco: $count router violations, $antennas antenna violations ($antennas_before before),\
        $unrouted nets without wires ($unrouted_before before)"
}
