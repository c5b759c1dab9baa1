# Scan insertion on OpenDB

proc scan_iterm {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "scan: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replace every DFFHQNx1 by SDFHx1 under the same name, with SE on the scan enable port
# OpenDB cannot swap masters whose pins differ, so each flop is made anew and reconnected.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set flop [[ord::get_db] findMaster $::flop_cell]
    set scan_flop [[ord::get_db] findMaster $::scan_flop_cell]
    set enable [scan_port_net $block $enable_port]

    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $flop} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[scan_iterm $inst $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_flop $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [scan_iterm $inst $pin] connect $net
            }
        }
        [scan_iterm $inst SE] connect $enable
        incr count
    }
    global_connect
    puts "scan: swapped $count flops to $::scan_flop_cell"
    return $count
}

# Root of a clock or enable pin: the port reached through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Flop that drives a net through buffers and inverters, or ""
proc scan_source_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::scan_flop_cell} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along horizontal bands, alternating direction, from north to south
proc scan_serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [scan_centre $inst] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    set flip 0
    foreach row $rows {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        set members [lsort -integer -index 1 $members]
        if {$flip} {
            set members [lreverse $members]
        }
        foreach item $members {
            lappend ordered [lindex $item 2]
        }
        set flip [expr {!$flip}]
    }
    return $ordered
}

# Cut the scan flops into chains by location, one strip of the core per chain from west to east,
# and join chain c from in_port[c] to out_port[c]. SDFHx1 has only QN, so the data inverts at
# every stage of a chain. Every SE pin must reach enable_port through buffers alone.
proc scan_stitch {chains enable_port in_port out_port} {
    set block [ord::get_db_block]
    set scan_flop [[ord::get_db] findMaster $::scan_flop_cell]
    set latch [[ord::get_db] findMaster $::lockup_latch_cell]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {int(2.7 * $dbu)}]

    # Group flops by clock root
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $scan_flop} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        if {[scan_clock_root [scan_iterm $inst SE]] ne $enable_port} {
            error "scan: SE of [$inst getName] does not come from $enable_port"
        }
    }
    set domains {}
    foreach inst $flops {
        set root [scan_clock_root [scan_iterm $inst CLK]]
        if {$root eq ""} {
            error "scan: [$inst getName] has no clock port"
        }
        dict lappend domains $root $inst
    }
    set main ""
    dict for {root members} $domains {
        puts "scan: domain $root [llength $members] flops"
        if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} {
            set main $root
        }
    }

    # Find synchronizer stages, which no chain may end on
    set synchronizer {}
    foreach inst $flops {
        set source [scan_source_flop [[scan_iterm $inst D] getNet]]
        if {$source eq ""} {
            continue
        }
        set from [scan_clock_root [scan_iterm $source CLK]]
        set to [scan_clock_root [scan_iterm $inst CLK]]
        if {$from ne $to || [dict exists $synchronizer $source]} {
            dict set synchronizer $inst 1
        }
    }
    foreach inst $flops {
        set source [scan_source_flop [[scan_iterm $inst D] getNet]]
        if {$source ne "" && [dict exists $synchronizer $source]} {
            dict set synchronizer $inst 1
        }
    }
    puts "scan: [dict size $synchronizer] synchronizer flops kept off the chain ends"

    # Give each small domain whole to the chain whose strip holds its centre
    set core [$block getCoreArea]
    set strip [expr {double([$core dx]) / $chains}]
    set target [expr {int(ceil(double([llength $flops]) / $chains))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set others($chain) {}
    }
    dict for {root members} $domains {
        if {$root eq $main} {
            continue
        }
        set sum 0
        foreach inst $members {
            set sum [expr {$sum + [lindex [scan_centre $inst] 0]}]
        }
        set chain [expr {min($chains - 1, int(($sum / [llength $members] - [$core xMin]) / $strip))}]
        lappend others($chain) $root
    }

    # Cut the main domain into strips by x
    set keyed [lmap inst [dict get $domains $main] {list [lindex [scan_centre $inst] 0] $inst}]
    set main_flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set extra 0
        foreach root $others($chain) {
            incr extra [llength [dict get $domains $root]]
        }
        set size [expr {$chain == $chains - 1 ? [llength $main_flops] - $start : max(1, $target - $extra)}]
        set part($chain) [lrange $main_flops $start [expr {$start + $size - 1}]]
        incr start $size
    }

    # Order each chain and join the small domains where the path passes nearest to them
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [scan_serpentine $part($chain) $band]
        foreach root $others($chain) {
            set members [scan_serpentine [dict get $domains $root] $band]
            lassign [scan_centre [lindex $members 0]] x y
            set best 1
            set best_distance inf
            for {set index 1} {$index < [llength $order]} {incr index} {
                lassign [scan_centre [lindex $order $index]] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set order [linsert $order $best {*}$members]
        }

        # Move synchronizer flops off both ends, swapping with a flop of the same clock
        foreach end {0 1} {
            set index [expr {$end ? [llength $order] - 1 : 0}]
            set step [expr {$end ? -1 : 1}]
            set swap $index
            while {[dict exists $synchronizer [lindex $order $swap]]
                   || [scan_clock_root [scan_iterm [lindex $order $swap] CLK]] ne $main} {
                incr swap $step
            }
            if {$swap != $index} {
                set held [lindex $order $index]
                lset order $index [lindex $order $swap]
                lset order $swap $held
            }
        }

        # Join the chain
        set previous_net [scan_port_net $block "$in_port\[$chain\]"]
        set previous_root $main
        set previous_clock ""
        foreach inst $order {
            set root [scan_clock_root [scan_iterm $inst CLK]]
            if {$root ne $previous_root} {
                # A lockup latch on the launching clock holds the data for half a cycle
                # where the chain passes to the other clock.
                set lockup [odb::dbInst_create $block $latch "scan_lockup_$lockups"]
                lassign [scan_centre $inst] x y
                $lockup setLocation $x $y
                $lockup setPlacementStatus PLACED
                [scan_iterm $lockup CLK] connect $previous_clock
                [scan_iterm $lockup D] connect $previous_net
                set previous_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
                [scan_iterm $lockup Q] connect $previous_net
                incr lockups
            }
            [scan_iterm $inst SI] connect $previous_net
            set previous_net [[scan_iterm $inst QN] getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_chain_[$inst getName]"]
                [scan_iterm $inst QN] connect $previous_net
            }
            set previous_root $root
            set previous_clock [[scan_iterm $inst CLK] getNet]
        }
        if {$previous_root ne $main} {
            error "scan: chain $chain ends in domain $previous_root"
        }

        # Hand the output port to the last flop, dropping the tie that held it low
        set port [$block findBTerm "$out_port\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[[$tie getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
                    odb::dbInst_destroy $tie
                }
            }
            $port disconnect
            odb::dbNet_destroy $old
        }
        $port connect $previous_net
        puts "scan: chain $chain [llength $order] flops from $in_port\[$chain\] to $out_port\[$chain\]"
    }
    global_connect
    puts "scan: $lockups lockup latches"
}
