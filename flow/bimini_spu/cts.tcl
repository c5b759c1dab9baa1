# Top clock trees and repair

source [file dirname [file normalize [info script]]]/load_corners.tcl
read_constraints $::env(TOP_SDC)
set block [ord::get_db_block]

# Check the lane insertion delays
# Only a lane view written with the lane's tree built carries the tree in its arcs. Without a
# tree the lane pin drives every flop of the lane, and the late clock tree path of such a view
# runs to several nanoseconds.
foreach clock {clk ring_clk} {
    foreach corner $corners {
        lassign [lane_tree_paths $clock $corner] early late
        puts [format "cts: %s lane %s clock tree path %.1f to %.1f ps, insertion taken as %.1f ps" \
            $corner $clock $early $late [lane_insertion $clock $corner]]
        if {$late > $lane_tree_limit} {
            error "cts: the $corner lane view was written without the lane's clock tree"
        }
    }
}

# Strengthen the clock gates
# The tree builder puts the root buffer of each gated tree at the centre of its flops, which can
# stand far from the gate, and the top's gates each hold a register of up to 512 bits behind
# them. ICGx4 takes the same 2.2 fF on its clock pin as ICGx1.
set strong_gate [[ord::get_db] findMaster [string map {ICGx1 ICGx4} $clock_gate_cell]]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        $inst swapMaster $strong_gate
        incr gates
    }
}
puts "cts: $gates clock gates sized to [$strong_gate getName]"

# Split each clock gate into local copies
# A gate that holds a 512-bit register spread along a slice gets a deep gated tree, and the
# tree builder then delays every other branch to match it. Each copy takes one cluster of up
# to $gate_cluster_size registers, found by halving the register set along its wider side, and
# stands at the cluster's centre, so the gated part of the tree is a single short net.
proc halve_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [halve_sinks [lrange $sorted $half end] $limit]]
}

set copies 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne [$strong_gate getName]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set clusters [halve_sinks $sinks $gate_cluster_size]
    set index 0
    foreach cluster $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set name "[$gate getName]_copy_$index"
        set copy [odb::dbInst_create $block $strong_gate $name]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
        incr index
    }
}
global_connect
detailed_placement
puts "cts: $gates clock gates split into [expr {$gates + $copies}] local gates"

# Buffer the gates' enables
# Each enable and test enable now has a load for every copy of its gate.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement

# Take the lane clock pins off the clock nets
# The tree builder would put the lanes on one tree with the clock gates and delay the register
# tree to match that tree and the lanes' insertion, which put the top's registers about 920 ps
# after the port at SS. The lane pins join the finished trees instead.
set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spu_lane"} {
        continue
    }
    foreach clock {clk ring_clk} {
        set iterm [$inst findITerm $clock]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getBTermCount] == 0} {
            error "cts: [$inst getName]/$clock is not on the clock port net"
        }
        lappend lane_pins [list $iterm $clock $net]
        $iterm disconnect
    }
}
puts "cts: [llength $lane_pins] lane clock pins set aside"

# Build the trees
# Both clocks enter on the west edge and get a tree each. The gate copies stay in the trees,
# and the tree builder balances their branches against the free-running ones.
# No non-default rule, because repair after the tree can stop with ODB-0445 on this kit.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_size $gate_group_size -macro_clustering_max_diameter $gate_group_diameter \
    -repair_clock_nets -apply_ndr none

# Split long clock nets
# The tree builder hangs a few scattered registers straight on a net far from its buffer: in the
# whole run of commit 327fc7f, clknet_4_11__leaf_clk_regs reached 17 registers up to 135 um from
# its buffer, and the ring clock's third-level nets 11 to 22 registers each over 50 um away,
# where the specification's 60 ps clock slew at TT does not hold (build C: 155.3 ps at
# u_fifo3.credit_return). Every register or clock gate on a clock net that stands more than
# $leaf_reach um from the net's driver is moved to a driver of its own, one for each group of
# such sinks that is at most $leaf_reach um across (width plus height) and holds at most
# $gate_cluster_size of them, at the group's centre. The new driver is a copy of the net's
# driver (tree buffer or clock gate) on the same inputs, so that the group stays at the depth
# that the tree builder balanced. Commit b78c22e put a buffer after the driver instead, one
# stage deeper: on the placement of commit 327fc7f, clock pins over 60 ps at TT on placement
# parasitics fell from 116 to 35, but the whole run of commit c78a98f read a port register
# offset of 88.2 ps against 56.3 ps before. On the eighth pass's placements the copies left a
# port register offset of 74.7 to 76.3 ps at SS and 70.5 to 71.6 ps at FF after the stage, and
# no split 56.3 and 60.8 ps (measure_clocks on placement parasitics); the late registers that
# remain are taken further below.
proc group_by_span {sinks limit span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span || [llength $sinks] == 1} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [group_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [group_by_span [lrange $sorted $half end] $limit $span]]
}

# Remove a tree buffer or clock gate whose net has lost its last sink to a new driver
# In the eighth pass two tree buffers stayed driving nothing, on nets without parasitics, which
# the flat timing check counts.
proc remove_if_unloaded {net} {
    if {[$net getBTermCount] > 0} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    return 1
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {$leaf_reach * $dbu}]
set split_nets 0
set split_sinks 0
set split_index 0
set split_copies 0
set split_removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} {
        continue
    }
    # The driver's copy takes the driver's inputs, so that it stands beside the driver in the
    # tree rather than after it, at the same depth.
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set copyable [expr {[$driver_master getName] eq [$strong_gate getName] \
        || [lsearch -exact $tree_buffers [$driver_master getName]] >= 0 \
        || [$driver_master getName] eq $tree_root_buffer}]
    foreach group [group_by_span $far $gate_cluster_size $reach] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        if {$copyable} {
            set copy [odb::dbInst_create $block $driver_master leaf_split_$split_index]
            foreach iterm [$driver_inst getITerms] {
                set input_net [$iterm getNet]
                if {$input_net ne "NULL" && ![$iterm isOutputSignal]} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
                }
            }
            set copy_net [odb::dbNet_create $block leaf_split_net_$split_index]
            $copy_net setSigType CLOCK
            [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr split_copies
        } else {
            set pins [lmap sink $group {get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]}]
            insert_buffer -buffer_cell $leaf_split_buffer -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name leaf_split_$split_index
            [[lindex $group 0 0] getNet] setSigType CLOCK
        }
        incr split_index
        incr split_sinks [llength $group]
    }
    if {$copyable && [remove_if_unloaded $net]} {
        incr split_removed
    }
    incr split_nets
}
global_connect
puts "cts: $split_sinks far clock sinks of $split_nets nets moved to $split_index drivers, $split_copies of them copies of the net's driver, $split_removed drivers left without sinks removed"

# Nets of a clock's tree ahead of the clock gates
proc free_tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            # A dummy load, which balances the tree, drives nothing.
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $nets
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival of a clock at a pin at the slow corner, in ps
proc slow_arrival {iterm clock} {
    set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock SS] * 1e12}]
}

# Set the length of a lane pin's chain of delay buffers
proc set_chain {lane length} {
    global block chains
    lassign [dict get $chains $lane] iterm buffers index
    set master [[ord::get_db] findMaster $::lane_delay_buffer]
    while {[llength $buffers] > $length} {
        set last [lindex $buffers end]
        set buffers [lrange $buffers 0 end-1]
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        $iterm disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        $iterm connect $input
    }
    while {[llength $buffers] < $length} {
        set net [$iterm getNet]
        set name "lane_clkdelay_${index}_[llength $buffers]"
        set buffer [odb::dbInst_create $block $master $name]
        lassign [centre [$iterm getBBox]] pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        lappend buffers $buffer
    }
    dict set chains $lane [list $iterm $buffers $index]
}

# Taps for a lane pin: every net of the free-running tree, with an estimate of the pin's
# arrival at the slow corner if driven from it through repeaters
proc tap_candidates {iterm root} {
    global block dbu lane_repeater_spacing lane_buffer_delay lane_wire_delay
    lassign [centre [$iterm getBBox]] x y
    set candidates {}
    foreach tree_net [free_tree_nets $root] {
        if {[string match lane_clk* [$tree_net getName]] || [string match late_clk* [$tree_net getName]]} {
            continue
        }
        set driver [$tree_net getFirstOutput]
        if {$driver eq "NULL"} {
            lassign [centre [[$root get1stBTerm] getBBox]] net_x net_y
            set arrival 0.0
        } else {
            lassign [centre [[$driver getInst] getBBox]] net_x net_y
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
                arrival_max_rise]
        }
        set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        set stages [expr {max(1, int(ceil($distance / $lane_repeater_spacing)))}]
        set estimate [expr {$arrival + $stages * $lane_buffer_delay + $distance * $lane_wire_delay}]
        lappend candidates [list $tree_net $estimate $distance $net_x $net_y $stages]
    }
    return $candidates
}

# Target arrival of each lane pin at the slow corner: the mean of the top's registers less the
# lane's insertion delay
proc lane_targets {} {
    global lane_pins
    set registers [::clock_arrival::latencies [concat $::macro_masters spu_lane]]
    set targets {}
    foreach entry $lane_pins {
        lassign $entry iterm clock
        set times {}
        dict for {pin corner_times} [dict get $registers $clock] {
            lappend times [expr {[dict get $corner_times SS] * 1e12}]
        }
        lappend targets [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [lane_insertion $clock SS]}]
    }
    return $targets
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]

# Bring late port registers to the mean clock arrival
# The tree builder reaches a few port registers that stand apart late: on the eighth pass's
# tree, u_fifo3.credit_return, which the floorplan holds between the lanes of pair 3, arrived
# 76.3 ps after the mean of the clk registers at SS, against the specification's 50 ps for
# port registers. Each port register (one that an input reaches or that reaches an output, as
# the measurement counts them) of a free-running tree net that arrives more than
# $late_register_limit ps after the mean is moved, with its late neighbours within
# $late_register_span um, to a $late_register_buffer of its own. The buffer is tapped from the
# tree net within $late_register_reach um whose arrival through it comes nearest the mean: first
# on an estimate, then on the estimate corrected by the arrival measured in the round before.
# In a trial of this stage on the eighth pass's placement, 23 registers in 13 groups moved, and
# the port register offset after the stage fell from 76.3 / 71.6 ps at SS / FF to 38.0 / 27.8 ps
# (measure_clocks on placement parasitics), with setup -12.9 ps at SS and hold -14.0 ps at FF
# after repair (-8.8 and -10.0 ps without it).
proc port_register_cells {} {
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
    set cells {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
            [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        dict set cells [get_full_name $cell] 1
    }
    return $cells
}

proc clock_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::macro_masters} {
            continue
        }
        lappend times [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc iterm_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc tap_list {free_nets x y reach buffer_delay wire_delay} {
    global dbu
    set list {}
    dict for {name tree_net} $free_nets {
        if {[string match late_clk* $name]} {
            continue
        }
        set driver [$tree_net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [centre [[$driver getInst] getBBox]] net_x net_y
        set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        if {$distance > $reach} {
            continue
        }
        set arrival [iterm_arrival $driver]
        lappend list [list $tree_net [expr {$arrival + $buffer_delay + $distance * $wire_delay}] $distance]
    }
    return $list
}

proc pull_late_registers {clock limit span reach buffer_cell buffer_delay wire_delay port_cells rounds} {
    global block dbu
    set root [[$block findBTerm $clock] getNet]
    set free_nets {}
    foreach net [free_tree_nets $root] {
        dict set free_nets [$net getName] $net
    }
    set mean [clock_mean $clock]
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_cells $name]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time - $mean <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $free_nets [[$iterm getNet] getName]]} {
            puts [format "cts: %s %.1f ps late, behind a clock gate, left" $name [expr {$time - $mean}]]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend late [list $iterm $x $y $time]
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    set placed {}
    set groups {}
    set index 0
    foreach group [group_by_span $late 20 [expr {$span * $dbu}]] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $master late_clkbuf_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block late_clknet_$index]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach sink $group {
            set iterm [lindex $sink 0]
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $output
            set old_name [$old_net getName]
            if {[remove_if_unloaded $old_net]} {
                dict unset free_nets $old_name
                puts "cts: $old_name lost its last sink and was removed with its driver"
            }
        }
        lappend placed [list $buffer $group $x $y]
        incr index
    }
    # The taps, among the tree nets that are left
    foreach entry $placed {
        lassign $entry buffer group x y
        set taps [tap_list $free_nets $x $y $reach $buffer_delay $wire_delay]
        if {![llength $taps]} {
            error "cts: no tree net within $reach um of [$buffer getName]"
        }
        lappend groups [list $buffer $group $taps 0.0 ""]
    }
    # Tap each buffer where its estimate, corrected by what the last round measured, meets the mean
    for {set round 1} {$round <= $rounds} {incr round} {
        set next {}
        foreach entry $groups {
            lassign $entry buffer group taps bias tap
            set best ""
            foreach candidate $taps {
                set error [expr {abs([lindex $candidate 1] + $bias - $mean)}]
                if {$best eq "" || $error < [lindex $best 1]} {
                    set best [list [lindex $candidate 0] $error [lindex $candidate 1]]
                }
            }
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [lindex $best 0]
            lappend next [list $buffer $group $taps $bias [lindex $best 0] [lindex $best 2]]
        }
        detailed_placement
        estimate_parasitics -placement
        set groups {}
        set worst -1e9
        foreach entry $next {
            lassign $entry buffer group taps bias tap estimate
            set actual [tcl::mathfunc::max {*}[lmap sink $group {iterm_arrival [lindex $sink 0]}]]
            set bias [expr {$actual - $estimate}]
            set worst [expr {max($worst, $actual - $mean)}]
            puts [format "cts: round %d %s %d registers on %s, %+.1f ps from the mean" $round [$buffer getName] \
                [llength $group] [$tap getName] [expr {$actual - $mean}]]
            lappend groups [list $buffer $group $taps $bias $tap]
        }
        puts [format "cts: round %d, %d groups of late %s port registers, latest %+.1f ps from the mean" $round [llength $groups] $clock $worst]
    }
}

set late_port_cells [port_register_cells]
pull_late_registers clk $late_register_limit $late_register_span $late_register_reach $late_register_buffer \
    $late_register_delay $lane_wire_delay $late_port_cells $late_register_rounds

# Delay each tree's root so that its farthest lane pin can lead the top's registers
# A lane far from the clock port cannot be reached early enough from any tap: in build B of the
# third pass, lane 7's pin was 700 um from the clk port and arrived 110.9 ps after its target at
# the tree stage and 179.8 ps after it on the final database. Buffers between the port and the
# tree's root delay every register of the top, and with them the targets, but not the port net
# itself, from which a far lane is then tapped.
set root_buffer [[ord::get_db] findMaster $root_delay_buffer]
foreach clock {clk ring_clk} {
    set needed 0.0
    set far_lane ""
    foreach entry $lane_pins target [lane_targets] {
        lassign $entry iterm pin_clock root
        if {$pin_clock ne $clock} {
            continue
        }
        set best [lindex [lsort -real -index 1 [tap_candidates $iterm $root]] 0 1]
        if {$best - $target > $needed} {
            set needed [expr {$best - $target}]
            set far_lane [[$iterm getInst] getName]
        }
    }
    set count [expr {int(ceil(($needed + $root_delay_margin) / $root_delay_step))}]
    if {$needed <= 0.0} {
        set count 0
    }
    set port_net [[$block findBTerm $clock] getNet]
    lassign [centre [[$port_net get1stBTerm] getBBox]] port_x port_y
    set loads [$port_net getITerms]
    set input $port_net
    for {set index 0} {$index < $count} {incr index} {
        set name "${clock}_root_delay_$index"
        set buffer [odb::dbInst_create $block $root_buffer $name]
        $buffer setLocation $port_x $port_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block $name]
        $input setSigType CLOCK
        [$buffer findITerm Y] connect $input
    }
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    puts [format "cts: %s root delayed by %d buffers, for %s %.1f ps late on the best tap" \
        $clock $count $far_lane $needed]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Hang each lane pin on the tree so that it leads the top's registers by the lane's insertion
# The lane's registers see the pin's arrival plus the lane's insertion delay, so each pin is to
# arrive that much before the mean of the top's registers at the slow corner. The pin is driven
# from the latest net of the free-running tree that can still meet the target, nearby if one
# can, and a chain of delay buffers beside the pin makes up the rest. The estimate misjudges
# long wires, so the chains are then trimmed on the measured arrivals.
set lane_buffer [[ord::get_db] findMaster $lane_clock_buffer]
set chains {}
set targets {}
set lane_index 0
foreach entry $lane_pins target [lane_targets] {
    lassign $entry iterm clock root
    lassign [centre [$iterm getBBox]] x y
    set candidates [tap_candidates $iterm $root]
    set near_early {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] <= $target && [lindex $candidate 2] <= $lane_reach} {
            lappend near_early $candidate
        }
    }
    # A far tap is the earliest one, so that the pin's delay buffers rather than the long wire
    # make up the difference: the estimate misjudges long wires, and the ECO stage can take
    # out delay buffers but cannot shorten a wire. In build C of the fourth pass the latest
    # far tap that met lane 7's target left it 22 ps late on the first trim round.
    if {[llength $near_early]} {
        set best [lindex [lsort -real -index 1 $near_early] end]
    } else {
        set best [lindex [lsort -real -index 1 $candidates] 0]
    }
    lassign $best tree_net estimate distance net_x net_y stages

    # Drive the pin from the tap, with repeaters along the way to a far tap
    set input $tree_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set buffer [odb::dbInst_create $block $lane_buffer "lane_clkbuf_${lane_index}_$stage"]
        $buffer setLocation [expr {int($net_x + $fraction * ($x - $net_x))}] \
            [expr {int($net_y + $fraction * ($y - $net_y))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block "lane_clknet_${lane_index}_$stage"]
        $input setSigType CLOCK
        [$buffer findITerm Y] connect $input
    }
    $iterm connect $input
    set lane [[$iterm getInst] getName]/$clock
    dict set chains $lane [list $iterm {} $lane_index]
    dict set targets $lane [list $clock $target]
    set_chain $lane [expr {max(0, int(round(($target - $estimate) / $lane_delay_step)))}]
    puts [format "cts: %s from %s, %.1f um away through %d buffers, about %.1f ps for a target of %.1f ps" \
        $lane [$tree_net getName] $distance $stages $estimate $target]
    incr lane_index
}
global_connect

# Trim the chains on the measured arrivals
for {set round 1} {$round <= 3} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changed 0
    dict for {lane entry} $chains {
        lassign $entry iterm buffers
        lassign [dict get $targets $lane] clock target
        set error [expr {[slow_arrival $iterm $clock] - $target}]
        set steps [expr {int(round($error / $lane_delay_step))}]
        set length [expr {max(0, [llength $buffers] - $steps)}]
        if {$length != [llength $buffers]} {
            set_chain $lane $length
            incr changed
        }
        puts [format "cts: round %d %s %+.1f ps from its target, %d delay buffers" $round $lane $error $length]
    }
    global_connect
    if {!$changed} {
        break
    }
}

# Legalize the tree buffers ahead of repair
detailed_placement

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival at each corner.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# Report the trees
report_cts -out_file $reports/5_cts.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/5_clock_latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/5_clock_skew_$corner.rpt
}
report_clock_arrival cts $reports/5_clock_arrival.rpt
report_corner_slack tree

# Repair slew, setup, then hold
# The stream inputs need up to about 100 ps of hold delay at FF, because their port registers
# sit on branches up to 80 ps after the mean clock arrival that the inputs count from, and a
# hold buffer gives only 10 to 15 ps of it.
repair_design
repair_timing -setup

# Allow for the stream input port nets in hold repair
# Each stream input port net runs about 100 um over a lane to its port buffer on M7, where the
# placement estimate takes the platform's mean signal wire (0.173 fF/um) and the extraction
# gives about 0.09 fF/um. In the whole run of commit 327fc7f these nets read 17.5 to 17.8 fF on
# the estimate and 8.8 to 9.4 fF extracted, and the port and its buffer took 62.6 ps at FF on
# the estimate against 32.2 ps extracted. The hold slack of the input endpoints fell by a
# median 24.5 ps and at most 37.1 ps from the tree to the final database, and 1,876 of them
# missed hold there, from 11 to 23 ps of slack at the tree. Hold repair therefore counts the
# stream inputs $input_hold_allowance ps early, and the constraints are read again after it.
set_input_delay {*}$::core_clock -min [expr {-$input_hold_allowance}] $::stream_inputs
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $::env(TOP_SDC)

# Pad the scan hops that hold repair leaves short
# Hold repair stops with RSZ-0064 on scan hops between registers whose clocks arrive far apart:
# on the eighth pass's tree (runs/top_eighth_pass.rst), u_ring_node0.frame_address[4]/SI kept
# -73.1 ps at FF behind three hold buffers, where the capture clock came 154 ps after the
# launch clock, and 17 scan inputs missed hold at FF. Each register scan input that still
# misses hold after repair gets a chain of $cell buffers in front of it, one for each $step ps
# that it lacks of $margin ps. Its setup path gains about 19 ps at SS for each buffer, against
# the functional clock's 1 ns and the shift clock's 10 ns.
proc pad_scan_hops {cell step margin} {
    global block
    set padded 0
    set added 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set iterm [$inst findITerm SI]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/SI]
        set slack [get_property $pin slack_min]
        if {$slack >= 0} {
            continue
        }
        set count [expr {int(ceil(($margin - $slack) / $step))}]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set net [[$inst findITerm SI] getNet]
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [list $pin] \
                -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
                -buffer_name scan_pad_${padded}_$index
        }
        puts [format "cts: %s/SI %.1f ps of hold, %d pad buffers" [$inst getName] $slack $count]
        incr padded
        incr added $count
    }
    puts "cts: $padded scan inputs padded with $added buffers"
    return $padded
}

pad_scan_hops $scan_pad_buffer $scan_pad_step $hold_margin

# Check that the stream port nets reach only their port buffers
set loaded_ports 0
foreach port [get_ports {s*_axis_* m*_axis_*}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {![$net isDoNotTouch] || [$net getITermCount] != 1} {
        puts "cts: port net [$net getName] has [$net getITermCount] cell pins"
        incr loaded_ports
    }
}
if {$loaded_ports} {
    error "cts: $loaded_ports stream port nets reach more than their port buffer"
}

# Legalize
# The hold buffers of the input ports crowd the slices, so cells may move farther than the
# legalizer's default of 27 um.
detailed_placement -max_displacement $repair_displacement
optimize_mirroring
check_placement -verbose
check_supplies

# Report
estimate_parasitics -placement
report_figures $reports/5_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/5_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/5_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_electrical.rpt
report_clock_arrival cts_repaired $reports/5_clock_arrival_repaired.rpt
report_corner_slack cts

write_db $::env(TOP_RESULT)
