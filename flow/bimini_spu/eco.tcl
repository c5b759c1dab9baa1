# Top ECO on the routed database
# Timing is read on wires extracted from the detailed route. The stage then trims the delay
# buffers beside the lane clock pins to the routed arrivals, repairs setup and hold, places the
# changed cells and routes again from the routed database, and reports what it changed.

source [file dirname [file normalize [info script]]]/load_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO settings
# Hold is repaired to a 5 ps margin on routed wires, where the tree stage used 10 ps on
# estimated ones, and with at most 10% more buffers.
set eco_hold_margin 5
set eco_hold_buffer_percent 10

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

read_routed_parasitics before
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
report_clock_arrival eco_before $reports/6_eco_clock_arrival_before.rpt
report_corner_slack eco_before

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note each cell's master and place, and each net's pins, to find later what the ECO changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Trim the delay buffers beside each lane clock pin
# The tree stage set each chain on wires estimated from placement. Each pin is to arrive the
# lane's insertion delay before the mean of the top's registers at the slow corner; a late pin
# loses buffers from its chain, down to none, and an early one gains them.
set delay_master [[ord::get_db] findMaster $lane_delay_buffer]
set registers [::clock_arrival::latencies [concat $macro_masters spu_lane]]
set changed_chains 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spu_lane"} {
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

# Repair setup, then hold, on the routed wires
# New and resized cells take estimated wires until they are routed, which is why the repaired
# database is extracted again at the end.
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

# Place the new and resized cells
# Every other cell is locked, so that legalization moves no routed cell.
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

# Take up the wires of every net that is new, has other pins, or reaches a cell that is new,
# resized or moved
# The detailed router keeps the routed wires, which can cover the pins of a cell that now stands
# under them (DRT-1231 on the first trial of this stage), or end on a pin that another net took.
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
set ripped 0
foreach name [dict keys $rip] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
    }
}
puts "eco: $changed_cells cells new, resized or moved, $changed_nets nets new or with other pins;\
    the wires of $ripped nets taken up"

# Route again
# Each net whose wires were taken up gets a guide over its pins' bounding box, 2 um wider, on M1
# to M5, or to M7 if it spans more than 50 um, in place of the global route's. A global route
# of the routed database counted the routed wires as blockages and stopped with GRT-0076. The
# detailed router keeps the routed wires of every other net.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set guided 0
foreach name [dict keys $rip] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set margin [expr {2 * $dbu}]
    set x_low [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set y_low [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set x_high [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set y_high [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    set span [expr {double(($x_high - $x_low) + ($y_high - $y_low)) / $dbu}]
    set layers [expr {$span > 50 ? {M1 M2 M3 M4 M5 M6 M7} : {M1 M2 M3 M4 M5}}]
    set box [odb::new_Rect $x_low $y_low $x_high $y_high]
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer $box 0
    }
    incr guided
}
puts "eco: $guided nets given guides"
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations $reports/6_eco_drc.rpt
detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
set count 0
if {[file exists $violations]} {
    set handle [open $violations]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $count violations left by the router, see $violations"
set antennas [check_antennas -report_file $reports/6_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Report on the routed wires
read_routed_parasitics after
report_clock_arrival eco_after $reports/6_eco_clock_arrival.rpt
report_corner_slack eco_after
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_eco_hold_paths.rpt

write_db $::env(TOP_RESULT)
