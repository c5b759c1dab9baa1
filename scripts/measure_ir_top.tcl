# Lane IR drop under the top's straps

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit.tcl
source $script_dir/../flow/bimini_spu/settings.tcl
set_thread_count $::env(THREADS)

# Limits of the specification
# The drop counts against the typical supply, and the planned 3 mW is added to each macro.
set supply 0.70
set level_limit_pct 2.0
set top_share_pct 1.0
set macro_watts 0.003

proc fail {message} {
    puts "ir: FAIL, could not run: $message"
    exit 2
}

foreach name {MEASURE_LANE_INPUT MEASURE_LANE_POWER MEASURE_TOP_INPUT} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "no file for $name"
    }
}
set reports $::env(MEASURE_REPORTS)
file mkdir $reports

# Read the top's grid
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(MEASURE_TOP_INPUT)
set top_block [[$top_db getChip] getBlock]
puts "ir: top grid $::env(MEASURE_TOP_INPUT)"

# Collect each lane's M7 straps and V6 crossings
# Upper lanes are mirrored about the x axis, which leaves the vertical straps where they were.
set columns [dict create]
set lane_count 0
foreach lane [$top_block getInsts] {
    if {[[$lane getMaster] getName] ne "spu_lane"} {
        continue
    }
    incr lane_count
    set name [$lane getName]
    if {[$lane getOrient] ni {R0 MX}} {
        fail "$name stands in [$lane getOrient], and only R0 and MX keep the straps in place"
    }
    set box [$lane getBBox]
    set straps {}
    set crossings 0
    foreach net {VDD VSS} {
        foreach swire [[$top_block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMin] >= [$box xMax] || [$shape xMax] <= [$box xMin]
                        || [$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M6"} {
                        incr crossings
                    }
                    continue
                }
                if {[[$shape getTechLayer] getName] ne "M7"} {
                    continue
                }
                if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
                        || [$shape yMin] > [$box yMin] || [$shape yMax] < [$box yMax]} {
                    fail "a $net strap at x [$shape xMin] ends over $name or runs over its edge"
                }
                set low [expr {[$shape xMin] - [$box xMin]}]
                lappend straps [list $net $low [expr {$low + [$shape xMax] - [$shape xMin]}]]
            }
        }
    }
    if {![llength $straps]} {
        fail "no M7 strap crosses $name"
    }
    set straps [lsort -integer -index 1 $straps]
    dict lappend columns $straps [list $name $crossings]
}
if {$lane_count == 0} {
    fail "no spu_lane instance in the top"
}
puts "ir: $lane_count lanes in [dict size $columns] strap positions"

# Read the routed lane
read_db $::env(MEASURE_LANE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != [$top_block getDbUnitsPerMicron]} {
    fail "the lane and the top differ in database units"
}
puts "ir: lane $::env(MEASURE_LANE_INPUT)"

# Charge every instance with its power
# The power file has names without the escapes that the database keeps.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set power [open $::env(MEASURE_LANE_POWER)]
if {[gets $power] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$::env(MEASURE_LANE_POWER) has an unknown header"
}
set total 0.0
set charged 0
set macros 0
while {[gets $power line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "unreadable power line: $line"
    }
    lassign $fields name cell internal switching leakage watts
    if {![dict exists $instances $name]} {
        fail "$name of the power file is not in the lane"
    }
    if {$cell in $macro_masters} {
        set watts [expr {$watts + $macro_watts}]
        incr macros
    }
    if {$watts <= 0.0} {
        continue
    }
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
    set total [expr {$total + $watts}]
    incr charged
}
close $power
if {$macros == 0} {
    fail "the power file lists no macro"
}
puts [format "ir: %d instances charged, %.3f mW, %d macros with %.1f mW added" $charged [expr {$total * 1e3}] \
    $macros [expr {$macro_watts * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve one net fed at its block pins, and return the drop at each cell pin in V
proc solve {tag net} {
    global reports supply
    set voltages $reports/$tag.$net.voltage.csv
    set currents $reports/$tag.$net.current.csv
    file delete $voltages $currents
    analyze_power_grid -net $net -voltage_file $voltages -enable_em -em_outfile $currents
    if {![file isfile $voltages]} {
        fail "analyze_power_grid wrote no $voltages"
    }
    set drops [dict create]
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} {
            fail "unreadable line in $voltages: $line"
        }
        dict set drops "$inst ($x, $y)" [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    }
    close $handle
    if {![dict size $drops]} {
        fail "$voltages lists no cell"
    }
    return $drops
}

# Find the cell pin with the largest drop
proc worst {drops} {
    set worst_drop -1.0
    dict for {place drop} $drops {
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst $place
        }
    }
    return [list $worst $worst_drop]
}

# Sum the current through the V6 crossings, and find the busiest, in A
proc crossings {tag net} {
    global reports
    set handle [open $reports/$tag.$net.current.csv]
    gets $handle
    set count 0
    set sum 0.0
    set busiest 0.0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        if {[lsort [list $layer0 $layer1]] ne {M6 M7}} {
            continue
        }
        incr count
        set sum [expr {$sum + abs($current)}]
        set busiest [expr {max($busiest, abs($current))}]
    }
    close $handle
    return [list $count $sum $busiest]
}

# Remove every supply pin of the lane, and count its shapes
proc remove_supply_pins {block} {
    set count 0
    foreach net {VDD VSS} {
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                incr count [llength [$bpin getBoxes]]
                odb::dbBPin_destroy $bpin
            }
        }
    }
    return $count
}

# Supply wires of the lane, and their shape count
proc supply_wires {block} {
    set wires {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            lappend wires $swire
        }
    }
    return $wires
}

proc shape_count {wires} {
    set count 0
    foreach swire $wires {
        incr count [llength [$swire getWires]]
    }
    return $count
}

# Solve the lane fed at its own M6 pins
set own [dict create]
foreach net {VDD VSS} {
    dict set own $net [solve own $net]
    lassign [worst [dict get $own $net]] place drop
    puts [format "ir: lane fed at its M6 pins, %s %.2f mV (%.3f%%) at %s" $net [expr {$drop * 1e3}] \
        [expr {100 * $drop / $supply}] $place]
}

# Record the lane's own shapes
set lane_wires [supply_wires $block]
set lane_shapes [shape_count $lane_wires]
set core_x [[$block getCoreArea] xMin]

# Take out the lane's own pins
# The M6 straps stay, and the analysis then draws the whole current through the top's straps,
# which become the pins.
puts "ir: [remove_supply_pins $block] M6 supply pin shapes of the lane taken out"
set lane_amps [expr {$total / $supply}]

# Solve the lane under each strap position of the top
set failures 0
dict for {straps lanes} $columns {
    set names [lmap entry $lanes {lindex $entry 0}]
    set tag [lindex $names 0]

    # Draw the top's straps over the lane as the top's grid does
    pdngen -reset
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name lane -existing
    define_pdn_grid -name top -voltage_domains CORE -pins M7
    # A single strap's offset places its centre.
    foreach strap $straps {
        lassign $strap net low high
        add_pdn_stripe -grid top -layer M7 -width [expr {double($high - $low) / $dbu}] -pitch 200 \
            -offset [expr {(($low + $high) / 2.0 - $core_x) / $dbu}] -number_of_straps 1 -nets $net \
            -allow_out_of_core
    }
    add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
    pdngen

    # Compare the drawn straps and crossings with the top's
    set drawn {}
    set drawn_crossings 0
    set added {}
    foreach swire [supply_wires $block] {
        if {$swire in $lane_wires} {
            continue
        }
        lappend added $swire
        set net [[$swire getNet] getName]
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                incr drawn_crossings
            } elseif {[[$shape getTechLayer] getName] eq "M7"} {
                lappend drawn [list $net [$shape xMin] [$shape xMax]]
            }
        }
    }
    if {[shape_count $lane_wires] != $lane_shapes} {
        fail "drawing the straps changed the lane's own grid"
    }
    set drawn [lsort -integer -index 1 $drawn]
    if {$drawn ne $straps} {
        fail "the straps drawn over $tag differ from the top's: [llength $drawn] drawn, first\
            [lindex $drawn 0], and [llength $straps] in the top, first [lindex $straps 0] (in dbu from its edge)"
    }
    foreach entry $lanes {
        lassign $entry name top_crossings
        if {$top_crossings != $drawn_crossings} {
            fail "$drawn_crossings V6 crossings drawn, and $name has $top_crossings in the top"
        }
    }
    set pins 0
    foreach net {VDD VSS} {
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M7"} {
                        fail "a supply pin of the lane is on [[$box getTechLayer] getName]"
                    }
                    incr pins
                }
            }
        }
    }
    if {$pins != [llength $straps]} {
        fail "$pins supply pins for [llength $straps] straps over $tag"
    }
    puts "ir: [join $names {, }]: [llength $straps] straps and $drawn_crossings crossings as in the top,\
        the straps the only supply pins"

    # Solve, and judge the whole drop and the top's share
    foreach net {VDD VSS} {
        set drops [solve $tag $net]
        lassign [worst $drops] place drop
        lassign [crossings $tag $net] count amps busiest
        if {abs($amps - $lane_amps) > 0.01 * $lane_amps} {
            fail [format "the crossings of %s carry %.2f mA on %s, and the lane draws %.2f mA" $tag \
                [expr {$amps * 1e3}] $net [expr {$lane_amps * 1e3}]]
        }
        set share -1.0
        set own_drops [dict get $own $net]
        dict for {cell value} $drops {
            if {![dict exists $own_drops $cell]} {
                fail "$cell of $tag is not in the lane's own solution"
            }
            if {$value - [dict get $own_drops $cell] > $share} {
                set share [expr {$value - [dict get $own_drops $cell]}]
                set share_place $cell
            }
        }
        puts [format "ir: %s %s worst %.2f mV at %s, %.2f mA through %d V6 crossings, the busiest %.2f mA" \
            $tag $net [expr {$drop * 1e3}] $place [expr {$amps * 1e3}] $count [expr {$busiest * 1e3}]]
        set drop_pct [expr {100 * $drop / $supply}]
        set share_pct [expr {100 * $share / $supply}]
        set verdict [expr {$drop_pct <= $level_limit_pct ? "PASS" : "FAIL"}]
        puts [format "ir: %s %s %s lane and top %.3f%% (target at most %.1f%%)" $verdict $tag $net $drop_pct \
            $level_limit_pct]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        set verdict [expr {$share_pct <= $top_share_pct ? "PASS" : "FAIL"}]
        puts [format "ir: %s %s %s top's share %.3f%%, %.2f mV at %s (target at most %.1f%%)" $verdict $tag $net \
            $share_pct [expr {$share * 1e3}] $share_place $top_share_pct]
        if {$verdict eq "FAIL"} {
            incr failures
        }
    }

    # Remove the straps for the next position
    foreach swire $added {
        odb::dbSWire_destroy $swire
    }
    remove_supply_pins $block
}

if {$failures} {
    puts "ir: FAIL, $failures missed"
    exit 1
}
puts "ir: PASS"
