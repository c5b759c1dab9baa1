# Lane centre straps

# The sign-off IR analysis charges each lane's whole current to the middle of its M6 supply
# pins, on the lane's centre line, and the stream pins leave only single M7 tracks free there.
# Each lane therefore gets narrow straps of both nets on the free tracks nearest that line,
# joined to its M6 pins and made supply pins like the other M7 straps.

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set strap_width [expr {round($centre_strap_width * $dbu)}]
set clearance [expr {round($centre_strap_clearance * $dbu)}]
set column_margin [expr {round($m7_strap_spacing * $dbu)}]
set search [expr {round($centre_strap_search * $dbu)}]

# Collect the M7 signal pins
set pin_xs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}

# Collect the strap columns, as wide as the floorplan keeps them
set columns {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend columns [list [expr {[$box xMin] - $column_margin}] [expr {[$box xMax] + $column_margin}]]
            }
        }
    }
}

# Start a second grid definition on top of the main grid's shapes
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

# Give each lane its straps
set tracks [[$block findTrackGrid $m7] getGridX]
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "spu_lane"} {
        continue
    }
    set box [$lane getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]

    # Collect the pins near the centre line
    set near_pins {}
    foreach x $pin_xs {
        if {abs($x - $centre) <= $search + $clearance} {
            lappend near_pins $x
        }
    }

    # Find the free tracks near the centre line
    set free {}
    foreach x $tracks {
        if {abs($x - $centre) > $search} {
            continue
        }
        set taken 0
        foreach pin_x $near_pins {
            if {abs($x - $pin_x) < $clearance} {
                set taken 1
                break
            }
        }
        foreach column $columns {
            if {$x + $strap_width / 2 > [lindex $column 0] && $x - $strap_width / 2 < [lindex $column 1]} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            lappend free [list [expr {abs($x - $centre)}] $x]
        }
    }

    # Choose the nearest ones, a track apart
    set chosen {}
    foreach candidate [lsort -integer -index 0 $free] {
        set x [lindex $candidate 1]
        set apart 1
        foreach other $chosen {
            if {abs($x - $other) < $clearance} {
                set apart 0
            }
        }
        if {$apart} {
            lappend chosen $x
        }
        if {[llength $chosen] == 2 * $centre_straps} {
            break
        }
    }
    if {[llength $chosen] < 2 * $centre_straps} {
        puts "Error: lane_straps: [$lane getName] has [llength $chosen] free tracks near its centre line"
        exit 1
    }

    # Add the straps, VSS on the nearest track
    # VSS goes first because the lane's own VSS drop is the larger.
    set grid [$lane getName]_centre
    define_pdn_grid -name $grid -macro -instances [$lane getName] -voltage_domains CORE
    set nets {VSS VDD}
    set index 0
    set placed {}
    foreach x $chosen {
        set net [lindex $nets [expr {$index % 2}]]
        set offset [expr {double($x - [$box xMin]) / $dbu}]
        add_pdn_stripe -grid $grid -layer M7 -width $centre_strap_width -pitch [expr {double([$box getDX]) / $dbu}] \
            -offset $offset -number_of_straps 1 -nets $net
        lappend placed [format "%s %+.3f" $net [expr {double($x - $centre) / $dbu}]]
        incr index
    }
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
    puts "lane_straps: [$lane getName] centre x [format %.3f [expr {double($centre) / $dbu}]], straps at [join $placed {, }] um"
}

# Build the lane straps
pdngen

# Make the narrow straps supply pins
foreach net {VDD VSS} {
    set bterm [lindex [[$block findNet $net] getBTerms] 0]
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDX] != $strap_width} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    puts "lane_straps: $count $net centre straps made pins"
}
