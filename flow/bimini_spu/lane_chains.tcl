# Lane clock chains on the global routes

# Arrival of each lane clock pin at the slow corner, against the mean of the top's registers
# on the same clock, in ps
proc lane_pin_arrivals {} {
    set arrivals {}
    sta::worst_slack_cmd max
    set registers [::clock_arrival::latencies [concat $::macro_masters spu_lane]]
    foreach clock {clk ring_clk} {
        set times {}
        dict for {pin corner_times} [dict get $registers $clock] {
            lappend times [expr {[dict get $corner_times SS] * 1e12}]
        }
        set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "spu_lane"} {
            continue
        }
        foreach clock {clk ring_clk} {
            set pin [lindex [get_pins [$inst getName]/$clock] 0]
            dict set arrivals [$inst getName]/$clock \
                [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock SS] * 1e12
                    - $mean($clock)}]
        }
    }
    return $arrivals
}

# Take delay buffers out of the chains that the global routes made late
# The tree stage sets each chain on placement estimates at M5's resistance. CUGR routes the
# chains' 90 um hops mostly on M4 and with jogs, and on the global routes of the whole run of
# commit 4037c1c lanes 6 and 7 took their clocks 45 ps and 48 ps later at FF than planned,
# which made the worst hold miss at FF (lane 6's in_data, -21.1 ps) and the late launches out
# of lane 7. Each pin loses one buffer (about 20 ps at SS) for each step that it is late
# against the top's registers, whose own mean moves too, and the driving net takes over the
# removed buffer's guides, which lie beside the pin.
proc trim_lane_chains {planned routed} {
    set block [ord::get_db_block]
    set removed 0
    dict for {lane arrival} $routed {
        set late [expr {$arrival - [dict get $planned $lane]}]
        set steps [expr {int(round($late / $::lane_delay_step))}]
        lassign [split $lane /] name clock
        set iterm [[$block findInst $name] findITerm $clock]
        set count 0
        while {$count < $steps} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match lane_clkdelay_* [[$driver getInst] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            set output [$iterm getNet]
            foreach guide [$output getGuides] {
                set box [$guide getBox]
                odb::dbGuide_create $input [$guide getLayer] [$guide getViaLayer] \
                    [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
            }
            $iterm disconnect
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            $iterm connect $input
            incr count
        }
        incr removed $count
        puts [format "grt: %s %+.1f ps later than planned at SS, %d delay buffers taken out" $lane $late $count]
    }
    return $removed
}
