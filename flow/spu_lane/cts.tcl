# Lane clock tree and repair

source [file dirname [file normalize [info script]]]/load_corners.tcl
read_constraints $::env(LANE_SDC)
set block [ord::get_db_block]

# Tree settings
# The tree takes the primary flavour (LVT), like the flops, and grows on M4 to M6 with M5 wire
# parasitics (see the session script). BUFx16f drives the root from the port. BUFx4, BUFx8 and
# BUFx12 serve the levels below, because they give the most drive for their input capacitance;
# the f sizes double it. A leaf cluster of 20 flops (0.49 fF each) within 30 um carries about
# 10 fF of pins and 8 fF of wire, which a BUFx4 or BUFx8 drives well inside the 60 ps clock-pin
# slew allowed at the typical corner.
# Targets: skew at the flops inside the 30 ps setup uncertainty, and the registers on port paths
# close to their mean arrival, which sign-off holds to 5% of the period or 30 ps at every corner.
set tree_root_buffer BUFx16f$cell_suffix
set tree_buffers [list BUFx4$cell_suffix BUFx8$cell_suffix BUFx12$cell_suffix]
set cluster_size 20
set cluster_diameter 30

# Hold repair
# Flat timing at the top has read hold 4 to 6 ps worse than a block alone, so repair leaves 6 ps.
# Every scan hop from QN to the next SI needs hold buffers where the two flops sit on different
# branches, about one in four, so the buffer budget is raised to 30% of the instances.
set hold_margin 6
set hold_buffer_percent 30

# Find the clock port nets
set clock_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
    }
}

# Take the register file clocks off the clock nets
# The tree builder would put the macros on one tree with the clock gates, clustered across the
# lane. Their clock pins join the free-running tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net in $clock_nets} {
            lappend macro_clock_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

# Buffer the ports
# Every port that switches must meet a buffer ahead of any logic. The SDC holds scan_en by case
# analysis, which would leave it out, so the case is lifted here and its 7,900 SE pins get a
# buffer tree. The constraints are read again after the tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Strengthen the clock gates
# The tree builder puts the root buffer of each gated tree at the centre of its flops, which can
# stand far from the gate. An ICGx1 then drove 15 fF at a 230 ps slew after routing, and its
# flops came 120 ps late. ICGx4 takes the same 2.2 fF on its clock pin.
set strong_gate [[ord::get_db] findMaster [string map {ICGx1 ICGx4} $clock_gate_cell]]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        $inst swapMaster $strong_gate
        incr gates
    }
}
puts "cts: $gates clock gates sized to [$strong_gate getName]"

# Build the tree
# No non-default rule, because repair after the tree can stop with ODB-0445 on this kit.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets -apply_ndr none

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

# Hang each macro behind a buffer of its own on the earliest nearby net of the free-running tree
# Paths to and from the macros have over 400 ps of setup slack after placement, while the write
# pins need about 50 ps of hold. A macro clocked ahead of its flops, from a net ahead of the clock
# gates, saves those hold buffers. The buffer keeps the macro's wire off the gates' branches.
estimate_parasitics -placement
set macro_buffer [[ord::get_db] findMaster [lindex $tree_buffers 0]]
set macro_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set macro_index 0
set macros {}
set tree_nets {}
foreach pair $macro_clock_pins {
    lassign $pair iterm root
    dict lappend macros [[$iterm getInst] getName] $iterm
    dict set roots [[$iterm getInst] getName] $root
    if {![dict exists $tree_nets $root]} {
        dict set tree_nets $root [free_tree_nets $root]
    }
}
dict for {name iterms} $macros {
    lassign [centre [[lindex $iterms 0] getBBox]] x y
    set candidates {}
    foreach tree_net [dict get $tree_nets [dict get $roots $name]] {
        set driver [$tree_net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [centre [[$driver getInst] getBBox]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
            arrival_max_rise]
        lappend candidates [list $tree_net $distance $arrival $net_x $net_y]
    }
    set near {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] <= $macro_reach} {
            lappend near $candidate
        }
    }
    if {[llength $near]} {
        lassign [lindex [lsort -real -index 2 $near] 0] best best_distance arrival net_x net_y
    } elseif {[llength $candidates]} {
        lassign [lindex [lsort -real -index 1 $candidates] 0] best best_distance arrival net_x net_y
    } else {
        error "cts: no tree net for $name"
    }
    set best_place [list $net_x $net_y]
    set buffer [odb::dbInst_create $block $macro_buffer "macro_clkbuf_$macro_index"]
    $buffer setLocation {*}$best_place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block "macro_clknet_$macro_index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "cts: %s clocked from %s, %.1f um away, arriving at %.1f ps" $name [$best getName] \
        [expr {$best_distance / 1000.0}] $arrival]
    incr macro_index
}
global_connect

# Flops and dummy loads of a leaf net, or nothing for a net that drives anything else
proc leaf_loads {net} {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        return {}
    }
    set flops {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [$inst findITerm Y]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend flops $inst
        } elseif {![$master isBlock] && $output ne "NULL" && [$output getNet] eq "NULL"} {
            lappend dummies $inst
        } else {
            return {}
        }
    }
    if {[llength $flops] == 0} {
        return {}
    }
    return [list $flops $dummies]
}

proc mean_location {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc leaf_offset {net flops} {
    lassign [mean_location $flops] centre_x centre_y
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    return [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
}

# Bring each leaf buffer to its flops
# The tree builder leaves a leaf buffer at its branch point. On the gated write clocks of banks 4
# and 5 that stood up to 38 um from the flops, and one such BUFx12 reached 72.7 ps of clock-pin
# slew at TT after routing against the 60 ps allowed, although the placement estimate gave 31 ps.
# A leaf buffer farther than 10 um from the centre of its flops is moved there with its dummy
# load, so that the long wire hangs on the stronger driver above it. Nets that also drive a macro,
# a clock gate or another buffer keep their place.
set micron [$block getDbUnitsPerMicron]
set leaf_reach [expr {10 * $micron}]
set leaves_moved 0
foreach net [$block getNets] {
    lassign [leaf_loads $net] flops dummies
    if {[llength $flops] == 0} {
        continue
    }
    set offset [leaf_offset $net $flops]
    if {$offset <= $leaf_reach} {
        continue
    }
    set buffer [[$net getFirstOutput] getInst]
    foreach inst [concat [list $buffer] $dummies] {
        $inst setLocation {*}[mean_location $flops]
    }
    puts [format "cts: %s moved %.1f um to its %d flops" [$buffer getName] [expr {double($offset) / $micron}] \
        [llength $flops]]
    incr leaves_moved
}
puts "cts: $leaves_moved leaf buffers moved"

# Hand stray flops to a nearby leaf of the same branch
# The third pass left two clock pins over the 60 ps slew allowed at TT after routing: a flop
# that the tree builder hung on a branch net 60 um from its BUFx12, beside the leaf buffers
# that the net drives, and a flop 31 um from the centre of its leaf. A flop on a branch net
# farther than 10 um from the net's driver, and a flop farther than 20 um from its leaf buffer,
# moves to the nearest leaf net under the same branch whose buffer stands within 10 um of it.
# Both leaves hang on one driver net, so the flop keeps its clock gate and its tree level.
set stray_reach [expr {20 * $micron}]
set flops_moved 0
proc child_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [lindex [leaf_loads [$output getNet]] 0]]} {
            lappend leaves [$output getNet]
        }
    }
    return $leaves
}
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
set moves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    set leaf [llength [lindex [leaf_loads $net] 0]]
    if {$leaf} {
        # A leaf: its siblings hang on the net that drives its buffer.
        set parent_input [[$driver getInst] findITerm A]
        if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} {
            continue
        }
        set candidates [child_leaves [$parent_input getNet]]
        set reach $stray_reach
    } else {
        set candidates [child_leaves $net]
        set reach $leaf_reach
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_flop [$iterm getInst]]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }
        set nearest {}
        foreach candidate $candidates {
            if {$candidate eq $net} {
                continue
            }
            lassign [[[$candidate getFirstOutput] getInst] getLocation] leaf_x leaf_y
            lappend nearest [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $candidate]
        }
        if {![llength $nearest]} {
            continue
        }
        lassign [lindex [lsort -integer -index 0 $nearest] 0] distance target
        if {$distance <= $leaf_reach} {
            lappend moves [list $iterm $net $target $distance]
        }
    }
}
foreach move $moves {
    lassign $move iterm net target distance
    $iterm disconnect
    $iterm connect $target
    puts [format "cts: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] \
        [$target getName] [expr {double($distance) / $micron}]]
    incr flops_moved
}
puts "cts: $flops_moved stray flops moved to nearby leaves"

# Legalize the tree buffers ahead of repair
detailed_placement

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival at each corner.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)

# Check the leaves
# A leaf whose flops lie on both sides of a pair of macros has its centre over them, and
# legalization then takes its buffer up to 9.4 um away, half the pair with its keep-outs. Every
# leaf buffer must therefore stand within 20 um of the centre of its flops.
set leaf_limit [expr {$leaf_reach + 10 * $micron}]
set far_leaves 0
foreach net [$block getNets] {
    set flops [lindex [leaf_loads $net] 0]
    if {[llength $flops] && [leaf_offset $net $flops] > $leaf_limit} {
        puts [format "cts: leaf %s stands %.1f um from its flops" [$net getName] \
            [expr {double([leaf_offset $net $flops]) / $micron}]]
        incr far_leaves
    }
}
if {$far_leaves} {
    error "cts: $far_leaves leaf buffers stand away from their flops"
}
puts "cts: every leaf buffer within [expr {$leaf_limit / $micron}] um of its flops"

# Report the tree
report_cts -out_file $reports/5_cts.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 > $reports/5_clock_latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/5_clock_skew_$corner.rpt
    foreach clock {clk ring_clk} {
        puts [format "cts: %s %s mean insertion delay %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
    }
}
report_corner_slack tree

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Report
estimate_parasitics -placement
report_figures $reports/5_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/5_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/5_hold_paths.rpt
foreach corner $corners {
    report_clock_skew -scenes $corner -digits 1 >> $reports/5_clock_skew_$corner.rpt
}
report_corner_slack cts

write_db $::env(LANE_RESULT)
