# Guides of the stream port nets

# Each stream port net joins a pin on the south or north edge to its one port buffer at the
# spine's edge, across a lane, where only M7 runs. CUGR sent some of them on detours through the
# strips and channels (on the global route of commit c78a98f, 213 of the 4,648 by the test
# below), which made the final stage's setup and slew misses at the input port buffers. Such a
# net's guides are replaced by one M7 column at the pin, from the pin's gcell row to the
# buffer's, an M6 run along the buffer's row to the buffer's column, and the via stack down to
# the buffer's pin, one gcell wide, as CUGR draws its own guides. The detailed router follows
# these guides. An estimate in the same session still reads CUGR's own routes, and only a new
# session's estimate reads the guides.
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

# Pins of a net, sorted
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Pins of every signal and clock net
proc signal_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

# Nets that are new, have other pins, or reach a cell that is new, resized or moved
# Cells holds each cell's master and location from before the change.
proc changed_nets {cells pins_before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]
                && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND}
                && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Guides of every signal and clock net
proc save_guides {} {
    set saved {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
        }
        dict set saved [$net getName] $guides
    }
    return $saved
}

# Give the saved guides back to every net that is not in changed
proc restore_guides {saved changed} {
    set restored 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $changed $name] || ![dict exists $saved $name]} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide [dict get $saved $name] {
            lassign $guide layer via_layer box congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
        }
        incr restored
    }
    return $restored
}
