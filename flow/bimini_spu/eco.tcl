# Top ECO on the routed database

source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/guides.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO settings
# Hold is repaired to a 5 ps margin and setup to 5 ps on extracted wires, with at most 2% more
# buffers, and slew with a 10% margin. On the whole run of commit 4037c1c a 12 ps hold margin,
# at most 10% more buffers and a 20% slew margin put in 3,877 hold buffers and 374 slew buffers,
# most of them in the spine's row between y = 100 and 150 um, and the detailed router of the
# whole design stalled at about 5,000 violations (runs/top_fourteenth_pass.rst).
set eco_hold_margin 5
set eco_setup_margin 5
set eco_slew_margin 10
set eco_hold_buffer_percent 2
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

# Give the far loads of a register's clock net a buffer of their own
# On the whole run of commit 4037c1c one register clock pin read 66.9 ps of slew at TT, over the
# 60 ps limit: u_ring_node0.g_status[2].u_status_sync.q, whose clock net joins a repair buffer,
# that register 21 um away and a leaf driver 142 um west of it (runs/top_ninth_pass.rst). It is
# the one clock net with a register among its loads that reaches over clock_far_load um from its
# driver. The loads beyond leaf_reach um move behind a new buffer beside the driver, so that the
# register sees a short net; the loads behind the new buffer arrive one buffer later, which the
# repairs below time.
set clock_far_load 100
set split_master [[ord::get_db] findMaster $lane_clock_buffer]
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_box [[$driver getInst] getBBox]
    set dx [$driver_box xMin]
    set dy [$driver_box yMin]
    set far {}
    set registers 0
    set farthest 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - $dx) + abs([$box yMin] - $dy)}]
        set farthest [expr {max($farthest, $distance)}]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
        if {$distance > $leaf_reach * $dbu} {
            lappend far $iterm
        }
    }
    if {!$registers || $farthest <= $clock_far_load * $dbu || ![llength $far]
            || [llength $far] == [$net getITermCount] - 1} {
        continue
    }
    set name "eco_clock_split_$split_nets"
    set buffer [odb::dbInst_create $block $split_master $name]
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts [format "eco: %d loads of %s beyond %d um moved behind %s, the farthest %.1f um from the driver" \
        [llength $far] [$net getName] $leaf_reach $name [expr {double($farthest) / $dbu}]]
    incr split_nets
}
global_connect
puts "eco: $split_nets clock nets split"

# Repair slew, setup and hold on the routed wires
# Hold repair stops with RSZ-0060 when it reaches its buffer limit. The buffers it inserted
# stay, and the stage goes on with the misses left.
set step [clock seconds]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $eco_slew_margin
report_electrical eco_design $reports/6_eco_electrical_repaired.rpt
repair_timing -setup -setup_margin $eco_setup_margin
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "eco: hold repair reached its buffer limit"
}
# Setup repair runs again after hold repair, sizing and swapping only, so that it takes out no
# hold buffer, to win back what the hold buffers cost.
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $eco_setup_margin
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

# Find the cells and nets that repair changed
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed_cells
    }
}
set rip {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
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
puts "eco: $changed_cells cells new, resized or moved, $changed_nets nets new or with other pins,\
    [dict size $rip] nets changed"

# Keep the routed database where repair changed nothing
if {!$changed_cells && !$changed_nets} {
    puts "eco: nothing changed, the routed database is kept"
    write_db $::env(TOP_RESULT)
    exit
}

# Take up every signal wire
# Routing the changed nets alone into the kept wires did not converge: in the trials on the
# whole runs of commits f936920 and 2bafee6 the detailed router's first iteration reached about
# a million violations at 30 to 40%, against about 8,000 at that point of the route stage
# (runs/top_tenth_pass.rst, runs/top_eleventh_pass.rst). The stage therefore routes every
# signal net again, the way the route stage does, with the first guides of every unchanged
# net, so that the routes stay close to the ones that repair was timed on.
proc take_up_all_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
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
set ripped [take_up_all_wires]
puts "eco: the wires of all $ripped routed signal nets taken up"

# Route globally again
# CUGR has no incremental mode, so it routes the whole design. Every unchanged clock net then gets
# its first guides back, so that the clock arrivals that repair was timed on stay; the signal nets
# keep CUGR's new guides. With the first guides of every unchanged net given back, as in the
# repair stage on the global routes, the guides of the 8,195 changed nets no longer fitted those
# of the rest: on the whole run of commit 4037c1c the detailed router still had 7,098 violations
# after its seventh iteration, where the route stage had 105 (runs/top_fourteenth_pass.rst).
set step [clock seconds]
set_global_routing_layer_adjustment $signal_layers 0.0
pin_access
global_route -use_cugr -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt -verbose
set clock_guides {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" && [dict exists $guides_before $name]} {
        dict set clock_guides $name [dict get $guides_before $name]
    }
}
set restored [restore_guides $clock_guides $rip]
puts "eco: first guides given back to $restored unchanged clock nets"
straighten_port_nets
puts "eco: global route in [elapsed $step] s"

# Check that every net to be routed has guides
# The detailed router leaves a net without guides unrouted.
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have no global route, [lrange $unguided 0 9]"
}
puts "eco: every signal net has a global route"

# Detailed route, as the route stage does
# ROUTE_THREADS sets the router's thread count and ROUTE_END_ITER its iterations.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations $reports/6_eco_drc.rpt
file delete $violations
set step [clock seconds]
detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
puts "eco: detailed route in [elapsed $step] s"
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

# Stop on a net that lost its wires
# The database is written first, so that a failed stage can be inspected. Router violations and
# antennas are left to sign-off's routing and antenna groups, as after the route stage.
write_db $::env(TOP_RESULT)
if {$unrouted > $unrouted_before} {
    error "eco: $unrouted nets without wires ($unrouted_before before)"
}
