# Top global route and repair

source [file dirname [file normalize [info script]]]/load_corners.tcl

# Read the constraints on estimated wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# Route globally
# The lanes block M1 to M6 under their outline, so only M7 crosses them. FastRoute took no M7
# over a lane on this floorplan: a trial on the placed top left 94,234 of overflow after ten
# extra iterations, with the stream input nets routed on M3 and M5 through the lanes at zero
# capacity. CUGR routed the same nets straight over the lanes on M7 and left 1,354 in 56 s, so
# the top is routed with CUGR.
# After the tree, the free column that holds output FIFO 3 and its pins, 36 um wide, is the
# bottleneck: with a quarter of each layer held back, CUGR left 30,410 of overflow and sent 515
# nets on detours of over 100 um around it; with nothing held back, 9,453 and 111 nets (trials
# on the tree database of the lane views of the third pass). No capacity is therefore held
# back, and the detailed router's violation count in the route stage is the check.
# This replaces the tree stage's routing_adjustment of 0.25, which stays in the shared settings
# so that the tree stage's inputs are unchanged.
set_global_routing_layer_adjustment $signal_layers 0.0
pin_access
global_route -use_cugr -allow_congestion -congestion_report_file $reports/6_1_congestion.rpt -verbose

# Straight global routes for the stream port nets
# Each stream port net joins a pin on the south or north edge to its one port buffer at the
# spine's edge, across a lane, where only M7 runs. CUGR sent some of them on detours through the
# strips and channels (on the global route of commit c78a98f, 213 of the 4,648 by the test
# below), which made the final stage's setup and slew misses at the input port buffers. Such a net's guides are replaced by one M7
# column at the pin, from the pin's gcell row to the buffer's, an M6 run along the buffer's row
# to the buffer's column, and the via stack down to the buffer's pin, one gcell wide, as CUGR
# draws its own guides. The detailed router follows these guides; the estimate below still
# reads CUGR's own routes, so this stage's reports do not show the change.
proc straighten_port_nets {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set layers {}
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        lappend layers [$tech findLayer $name]
    }
    set m6 [lindex $layers 5]
    set m7 [lindex $layers 6]
    set straightened 0
    set checked 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![string match {[sm][0-9]_axis_*} [$bterm getName]] || [$net getITermCount] != 1} {
            continue
        }
        incr checked
        set iterm [lindex [$net getITerms] 0]
        set pin_box [$bterm getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lassign [$iterm getAvgXY] found bx by
        if {!$found} {
            set inst_box [[$iterm getInst] getBBox]
            set bx [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
            set by [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        }
        set pc [gcell_index $xs $px]
        set pr [gcell_index $ys $py]
        set bc [gcell_index $xs $bx]
        set br [gcell_index $ys $by]
        # The straight route's gcell box, and the guides' box, one gcell of slack on each side
        set c0 [expr {min($pc, $bc) - 1}]
        set c1 [expr {max($pc, $bc) + 1}]
        set r0 [expr {min($pr, $br) - 1}]
        set r1 [expr {max($pr, $br) + 1}]
        set detour 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set gc0 [gcell_index $xs [$box xMin]]
            set gc1 [gcell_index $xs [expr {[$box xMax] - 1}]]
            set gr0 [gcell_index $ys [$box yMin]]
            set gr1 [gcell_index $ys [expr {[$box yMax] - 1}]]
            if {$gc0 < $c0 || $gc1 > $c1 || $gr0 < $r0 || $gr1 > $r1} {
                set detour 1
                break
            }
        }
        if {!$detour} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        # M7 column at the pin, from the pin's row to the buffer's row
        set_guide $net $m7 $m7 [gcell_box $xs $ys $die $pc [expr {min($pr, $br)}] $pc [expr {max($pr, $br)}]]
        if {$pc != $bc} {
            set_guide $net $m6 $m7 [gcell_box $xs $ys $die $pc $br $pc $br]
            set_guide $net $m6 $m6 [gcell_box $xs $ys $die [expr {min($pc, $bc)}] $br [expr {max($pc, $bc)}] $br]
            set top 5
        } else {
            set top 6
        }
        for {set level 0} {$level < $top} {incr level} {
            set_guide $net [lindex $layers $level] [lindex $layers [expr {$level + 1}]] \
                [gcell_box $xs $ys $die $bc $br $bc $br]
        }
        incr straightened
    }
    puts "grt: $straightened of $checked stream port nets given straight guides"
    return $straightened
}

proc gcell_index {edges value} {
    set low 0
    set high [expr {[llength $edges] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $edges $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

proc gcell_box {xs ys die c0 r0 c1 r1} {
    set x1 [expr {$c1 + 1 < [llength $xs] ? [lindex $xs [expr {$c1 + 1}]] : [$die xMax]}]
    set y1 [expr {$r1 + 1 < [llength $ys] ? [lindex $ys [expr {$r1 + 1}]] : [$die yMax]}]
    return [list [lindex $xs $c0] [lindex $ys $r0] $x1 $y1]
}

proc set_guide {net layer via_layer box} {
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] 0
}

straighten_port_nets

# No repair on global-route parasitics
# The resizer could not build the routed tree of some nets from CUGR's guides (RSZ-0074), so
# the stage repairs nothing; the tree stage's repair stands, and the routed database is
# repaired by the ECO stage after detailed routing.
estimate_parasitics -global_routing

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules and the kit no diode, so a violation here
# means that the rules changed, and layer jumpers are the only repair.
set antenna_report $reports/6_1_antenna.rpt
set violations [check_antennas -report_file $antenna_report]
if {$violations} {
    puts "grt: $violations antenna violations, repairing with jumpers"
    repair_antennas -jumper_only
    set violations [check_antennas -report_file $antenna_report]
    if {$violations} {
        error "grt: $violations antenna violations left, see $antenna_report"
    }
}
puts "grt: no antenna violation"

# Report
estimate_parasitics -global_routing
report_figures $reports/6_1_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_electrical.rpt
report_clock_arrival grt $reports/6_1_clock_arrival.rpt
report_corner_slack grt

write_db $::env(TOP_RESULT)
