# Top ECO on the routed database, routed in place

source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/guides.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO settings
# The stage mends the routed top without routing it again where it can. Routing every signal net
# again after 1,757 repair cells took 10,179 s and left 421 violations on the final top of the
# whole run of commit fc1eacc, and the base top's had not ended after 15,049 s
# (runs/top_fifteenth_pass.rst). On that run's routed base top, 346 of the 386 hold misses at
# FF were the inputs of lanes 4 and 6, whose clock pins arrived 25 and 15 ps after the mean of
# the top's registers, so the stage first makes those lanes' clock chains faster.
set eco_hold_margin 5
set eco_setup_margin 5
set eco_hold_buffer_percent 0.5
# A lane's clock chain is made faster while the hold slack at its inputs is under the target,
# only while the setup slack at its inputs stays above its floor, and only while the output pins
# whose hold slack falls under their floor number less than half the input pins under the
# target. The paths into the lane that fall under the setup floor are first made faster by
# swapping their cells to the SLVT flavour.
set eco_lane_hold_target 6
set eco_lane_setup_floor 6
set eco_lane_output_hold_floor 6
set eco_swap_rounds 12
# A flavour swap keeps the cell's outline and pins, so no wire changes. With eco_trim_by_swap
# the chain's cells are swapped to SLVT, one at a time from the lane pin; without it, the delay
# buffers next to the pin are taken out, and the two nets that each one joins are routed again.
set eco_trim_by_swap 1
# New cells: the clock net split and the hold repair buffers below, with at most
# eco_hold_buffer_percent more buffers. The detailed router then routes the nets that the stage
# changed into the kept wires and guides. It did not, with 1,005,682 violations at 30% of its
# first iteration, as long as the extraction ran in the router's own session (see
# read_routed_parasitics). ECO_INSERT_CELLS = 0 leaves them out, so that the stage routes
# nothing and its repairs are the flavour swaps alone.
set eco_insert_cells [expr {[info exists ::env(ECO_INSERT_CELLS)] ? $::env(ECO_INSERT_CELLS) : 1}]
# Slew is not repaired here: buffering a long net routes it again over its whole length.

proc elapsed {start} {
    return [expr {[clock seconds] - $start}]
}

# Read the routed wires
# Each extraction runs in a session of its own (flow/bimini_spu/extract.tcl), and this session
# reads its SPEF at every corner; the kit has one set of extraction rules. A database that an
# extraction has run on is not written either: on the whole run of commit fc1eacc, the final
# top of such a database streamed a GDS that lacked three M2 shapes of the database, which the
# sign-off lvs group's gds/wires item reported (runs/top_sixteenth_pass.rst).
proc read_routed_parasitics {input tag} {
    global flow_dir reports corners
    set spef $reports/6_eco_$tag.spef
    exec env EXTRACT_INPUT=$input EXTRACT_SPEF=$spef THREADS=$::env(THREADS) \
        openroad -exit -no_init -threads $::env(THREADS) $flow_dir/extract.tcl >@ stdout 2>@ stderr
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

# In a session that had run the extraction, the detailed router's first iteration reached
# 258,230 violations at 10% with two nets to route, against none without it, on the routed base
# top of the whole run of commit fc1eacc (runs/top_sixteenth_pass.rst).
# Nets that share a name with an instance are renamed first, as the final stage renames them:
# a SPEF node of such a net reads as a pin of the instance, and the reader drops it. On the
# base top of the whole run of commit fc1eacc, 1,001 warnings (STA-1652) dropped the lane
# clock chains' nets and the clock net split below, so that this stage read hold at FF 15 ps
# better than the final stage did (runs/top_sixteenth_pass.rst).
proc rename_shared_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            if {[$block findNet ${name}_q] ne "NULL"} {
                error "eco: cannot rename net $name, ${name}_q exists"
            }
            $net rename ${name}_q
            incr renamed
        }
    }
    return $renamed
}
set step [clock seconds]
puts "eco: [rename_shared_nets] nets that share an instance's name renamed"
write_db $reports/6_eco_input.odb
read_routed_parasitics $reports/6_eco_input.odb before
file delete $reports/6_eco_input.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
report_clock_arrival eco_before $reports/6_eco_clock_arrival_before.rpt
report_corner_slack eco_before
report_electrical eco_before $reports/6_eco_electrical_before.rpt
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

# A master's name without its threshold flavour, which is all that a swap changes
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

# Note each cell's footprint and place, each net's pins and each net's guides
set before {}
set masters_before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [signal_net_pins]
set guides_before [save_guides]
set net_of_pin {}
dict for {name pins} $pins_before {
    foreach pin $pins {
        dict set net_of_pin $pin $name
    }
}

# Nets whose wires the stage takes up, and cells swapped to another flavour
set rip {}
set swapped 0
est::set_parasitics_src placement

# Flavour swaps, each cell's first and last master by its database name
# The detailed router is run with every swapped cell back on its first master, and the swaps
# are made again after it: with 240 swapped cells in the database, its first iteration reached
# 1,374,987 violations at its halfway point on the routed base top of the whole run of commit
# fc1eacc, with two nets to route (runs/top_sixteenth_pass.rst). A swap changes only the
# threshold implant, so no wire depends on it.
set flavour_swaps {}
proc note_swap {cell first last} {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $::flavour_swaps $name]} {
        set first [lindex [dict get $::flavour_swaps $name] 0]
    }
    dict set ::flavour_swaps $name [list $first $last]
    incr ::swapped
}
proc set_masters {index} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    dict for {name masters} $::flavour_swaps {
        set inst [$block findInst $name]
        set master [$db findMaster [lindex $masters $index]]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "eco: cannot set $name to [lindex $masters $index]"
        }
        if {[[$inst getMaster] getName] ne [$master getName]} {
            $inst swapMaster $master
            incr count
        }
    }
    return $count
}

# Swap a cell to the SLVT flavour, unless that breaks hold through it
proc swap_faster {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R)$} $master]} {
        return 0
    }
    set faster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
    if {[get_lib_cells -quiet */$faster] eq ""} {
        return 0
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set worst_before 1e9
    foreach pin $outputs {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst_before} {
            set worst_before $slack
        }
    }
    replace_cell $cell $faster
    set worst 1e9
    foreach pin $outputs {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst < $::eco_hold_margin && $worst < $worst_before} {
        replace_cell $cell $master
        return 0
    }
    note_swap $cell $master $faster
    return 1
}

# Make the worst setup path through a pin faster by flavour swaps, up to the slack needed
# Each round swaps the cell of the path's slowest stage that can still be swapped.
proc speed_up_through {pin needed} {
    set refused {}
    for {set round 0} {$round < $::eco_swap_rounds} {incr round} {
        set path_end [lindex [find_timing_paths -through $pin -path_delay max] 0]
        if {$path_end eq "" || [get_property $path_end slack] >= $needed} {
            return
        }
        set best ""
        set best_delay -1
        set previous ""
        foreach point [get_property $path_end points] {
            set point_pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
                set cell [get_cells -of_objects $point_pin]
                set name [get_full_name $cell]
                set delay [expr {$arrival - $previous}]
                if {$delay > $best_delay && $name ni $refused
                        && [regexp {_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]} {
                    set best $cell
                    set best_delay $delay
                }
            }
            set previous $arrival
        }
        if {$best eq ""} {
            return
        }
        if {![swap_faster $best]} {
            lappend refused [get_full_name $best]
        }
    }
}

# Swap a cell to the RVT flavour, unless that breaks setup through it
proc swap_slower {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master]} {
        return 0
    }
    set slower [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R]
    if {[get_lib_cells -quiet */$slower] eq ""} {
        return 0
    }
    replace_cell $cell $slower
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst < $::eco_setup_margin} {
        replace_cell $cell $master
        return 0
    }
    note_swap $cell $master $slower
    return 1
}

# Make the worst hold path to a pin slower by flavour swaps, up to the slack needed
# Each round swaps the cell of the path with the most setup slack that can still be swapped.
proc slow_down_to {pin needed} {
    set refused {}
    for {set round 0} {$round < $::eco_swap_rounds} {incr round} {
        set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
        if {$path_end eq "" || [get_property $path_end slack] >= $needed} {
            return
        }
        set best ""
        set best_slack -1e9
        foreach point [get_property $path_end points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $point_pin]
            if {[get_full_name $cell] in $refused || ![regexp {_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} {
                continue
            }
            set slack [get_property $point_pin slack_max]
            if {$slack ne "" && $slack > $best_slack} {
                set best $cell
                set best_slack $slack
            }
        }
        if {$best eq ""} {
            return
        }
        if {![swap_slower $best]} {
            lappend refused [get_full_name $best]
        }
    }
}

# Worst slack over a lane's pins of one clock
proc lane_pins {lane clock direction} {
    set pins {}
    foreach pin [get_pins $lane/*] {
        set name [regsub {^.*/} [get_full_name $pin] {}]
        if {$name in {clk ring_clk} || [get_property $pin direction] ne $direction} {
            continue
        }
        if {([string match ring_* $name] ? "ring_clk" : "clk") eq $clock} {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst_pin {pins property} {
    set worst 1e9
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    return [list $worst $worst_pin]
}

# Number of pins whose hold slack is under a limit
proc short_pins {pins limit} {
    set count 0
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $limit} {
            incr count
        }
    }
    return $count
}

# Delay of a buffer at a corner, from the clock arrivals at its pins
proc buffer_delay {inst clock corner} {
    set times {}
    foreach term {A Y} {
        set pin [lindex [get_pins [$inst getName]/$term] 0]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
        lappend times [expr {$arrival * 1e12}]
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# Take the delay buffer next to a lane clock pin out of its chain
proc remove_chain_buffer {iterm} {
    set out [$iterm getNet]
    set buffer [[$out getFirstOutput] getInst]
    set name [$buffer getName]
    set in [[$buffer findITerm A] getNet]
    $iterm disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    dict unset ::rip [$out getName]
    if {[$out getWire] ne "NULL"} {
        odb::dbWire_destroy [$out getWire]
    }
    foreach guide [$out getGuides] {
        set box [$guide getBox]
        odb::dbGuide_create $in [$guide getLayer] [$guide getViaLayer] \
            [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
    }
    odb::dbNet_destroy $out
    $iterm connect $in
    dict set ::rip [$in getName] 1
    return $name
}

# Cells of a lane clock pin's own chain, from the pin back to the first net with other loads
proc chain_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {[$net getITermCount] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        lappend cells $inst
        set net [$input getNet]
    }
    return $cells
}

# Make a lane's own clock chain faster, one cell at a time from the pin, by flavour swaps
# A swap keeps the chain's wires, where taking a buffer out routes two nets again.
set chain_swaps 0
proc trim_by_swap {lane clock iterm inputs outputs} {
    global eco_lane_hold_target eco_lane_setup_floor eco_lane_output_hold_floor
    set chain [chain_cells $iterm]
    set index 0
    set done 0
    while {1} {
        lassign [worst_pin $inputs slack_min] hold hold_pin
        if {$hold >= $eco_lane_hold_target} {
            break
        }
        while {$index < [llength $chain] && [string match *_SL [[[lindex $chain $index] getMaster] getName]]} {
            incr index
        }
        if {$index >= [llength $chain]} {
            puts "eco: $lane/$clock has no chain cell left to swap"
            break
        }
        set inst [lindex $chain $index]
        incr index
        set cell [get_cells [$inst getName]]
        set master [[$inst getMaster] getName]
        set faster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
        set short_inputs [short_pins $inputs $eco_lane_hold_target]
        replace_cell $cell $faster
        lassign [worst_pin $inputs slack_max] setup setup_pin
        if {$setup < $eco_lane_setup_floor} {
            speed_up_through $setup_pin $eco_lane_setup_floor
            lassign [worst_pin $inputs slack_max] setup setup_pin
        }
        set short_outputs [short_pins $outputs $eco_lane_output_hold_floor]
        if {$setup < $eco_lane_setup_floor || 2 * $short_outputs >= $short_inputs} {
            replace_cell $cell $master
            lassign [worst_pin $outputs slack_min] output_hold output_pin
            puts [format "eco: %s/%s keeps %s as %s: input hold %.1f ps (%d pins short), input setup %.1f ps at %s\
                with it swapped, %d output pins short" $lane $clock [$inst getName] $master $hold $short_inputs \
                $setup [get_full_name $setup_pin] $short_outputs]
            break
        }
        note_swap $cell $master $faster
        incr ::chain_swaps
        incr done
    }
    if {$done} {
        lassign [worst_pin $inputs slack_min] hold hold_pin
        lassign [worst_pin $inputs slack_max] setup setup_pin
        puts [format "eco: %s/%s %d chain cells swapped to SLVT, input hold %.1f ps, input setup %.1f ps" \
            $lane $clock $done $hold $setup]
    }
}

# Trim the lane clock chains
set step [clock seconds]
set removed_buffers 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "spu_lane"} {
        continue
    }
    set lane [$inst getName]
    foreach clock {clk ring_clk} {
        set inputs [lane_pins $lane $clock input]
        set outputs [lane_pins $lane $clock output]
        set iterm [$inst findITerm $clock]
        set removed 0
        if {$eco_trim_by_swap} {
            trim_by_swap $lane $clock $iterm $inputs $outputs
            continue
        }
        while {1} {
            lassign [worst_pin $inputs slack_min] hold hold_pin
            if {$hold >= $eco_lane_hold_target} {
                break
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match lane_clkdelay_* [[$driver getInst] getName]]} {
                puts "eco: $lane/$clock has no delay buffer left at its pin"
                break
            }
            set buffer [$driver getInst]
            set late [buffer_delay $buffer $clock SS]
            set early [buffer_delay $buffer $clock FF]
            lassign [worst_pin $inputs slack_max] setup setup_pin
            if {$setup - $late < $eco_lane_setup_floor} {
                speed_up_through $setup_pin [expr {$eco_lane_setup_floor + $late}]
                lassign [worst_pin $inputs slack_max] setup setup_pin
            }
            lassign [worst_pin $outputs slack_min] output_hold output_pin
            set short_inputs [short_pins $inputs $eco_lane_hold_target]
            set short_outputs [short_pins $outputs [expr {$eco_lane_output_hold_floor + $early}]]
            if {$setup - $late < $eco_lane_setup_floor || 2 * $short_outputs >= $short_inputs} {
                puts [format "eco: %s/%s keeps %s: input hold %.1f ps (%d pins short), input setup %.1f ps at %s,\
                    output hold %.1f ps (%d pins would fall short), buffer %.1f ps at SS and %.1f ps at FF" \
                    $lane $clock [$buffer getName] $hold $short_inputs $setup [get_full_name $setup_pin] \
                    $output_hold $short_outputs $late $early]
                break
            }
            set name [remove_chain_buffer $iterm]
            incr removed
            incr removed_buffers
            puts [format "eco: %s/%s lost %s (%.1f ps at SS, %.1f ps at FF); input hold was %.1f ps at %s" \
                $lane $clock $name $late $early $hold [get_full_name $hold_pin]]
        }
        if {$removed} {
            lassign [worst_pin $inputs slack_min] hold hold_pin
            lassign [worst_pin $inputs slack_max] setup setup_pin
            puts [format "eco: %s/%s %d delay buffers out, input hold %.1f ps, input setup %.1f ps" \
                $lane $clock $removed $hold $setup]
        }
    }
}
global_connect
puts "eco: $removed_buffers delay buffers taken out of lane clock chains, $chain_swaps chain cells swapped,\
    $swapped cells swapped in all, in [elapsed $step] s"
report_corner_slack eco_trimmed

# Make the setup misses faster by flavour swaps
set step [clock seconds]
set swapped_before $swapped
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
    lappend endpoints [get_property $path_end endpoint]
}
foreach pin $endpoints {
    speed_up_through $pin $eco_setup_margin
}
puts "eco: [llength $endpoints] setup endpoints under the margin, [expr {$swapped - $swapped_before}] cells swapped to SLVT\
    in [elapsed $step] s"
report_corner_slack eco_faster

# Slow the hold misses that are left down by flavour swaps
# Every endpoint under the hold margin has the cells of its worst path swapped to the RVT
# flavour, as far as setup allows, before hold repair inserts buffers for what is left.
set step [clock seconds]
set swapped_before $swapped
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin] {
    lappend endpoints [get_property $path_end endpoint]
}
foreach pin $endpoints {
    slow_down_to $pin $eco_hold_margin
}
puts "eco: [llength $endpoints] hold endpoints under the margin, [expr {$swapped - $swapped_before}] cells swapped to RVT\
    in [elapsed $step] s"
report_corner_slack eco_swapped

if {$eco_insert_cells} {
    # Give the far loads of a register's clock net a buffer of their own
    # On the whole run of commit 4037c1c one register clock pin read 66.9 ps of slew at TT, over the
    # 60 ps limit: u_ring_node0.g_status[2].u_status_sync.q, whose clock net joins a repair buffer,
    # that register 21 um away and a leaf driver 142 um west of it (runs/top_ninth_pass.rst). It is
    # the one clock net with a register among its loads that reaches over clock_far_load um from its
    # driver. The loads beyond leaf_reach um move behind a new buffer beside the driver.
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
        set output [odb::dbNet_create $block ${name}_q]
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

    # Repair setup and hold
    # Setup repair first swaps flavours and sizes cells, then hold repair inserts buffers, with at
    # most eco_hold_buffer_percent more; it stops with RSZ-0060 at that limit, and the buffers it
    # inserted stay. Setup repair runs again after it, sizing and swapping only.
    set step [clock seconds]
    set cells_before [llength [$block getInsts]]
    repair_timing -setup -sequence "vt_swap,sizeup,swap" -setup_margin $eco_setup_margin
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "eco: hold repair reached its buffer limit"
    }
    repair_timing -setup -sequence "vt_swap,sizeup,swap" -setup_margin $eco_setup_margin
    puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair in [elapsed $step] s"
    report_corner_slack eco_repaired
} else {
    puts "eco: no cell inserted"
}

# List the flavour swaps, each cell with its first and last master
set handle [open $reports/6_eco_swaps.txt w]
dict for {name masters} $flavour_swaps {
    puts $handle "$name [join $masters { }]"
}
close $handle
puts "eco: [dict size $flavour_swaps] flavour swaps listed in $reports/6_eco_swaps.txt"

# Place the new and resized cells
# Every other cell is locked, so that legalization moves no routed cell.
set step [clock seconds]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]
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

# Find the nets to route again
# A cell that is new, or has another outline or place, has every net on it routed again, and so
# has every net with other pins. A flavour swap keeps the outline and the pins, so its nets
# keep their wires.
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rip [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set rip $name 1
    }
}
set flavour_only 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]
            && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
        incr flavour_only
    }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $rip] nets to route again"

# Keep the routed database where nothing needs routing
if {![dict size $rip]} {
    puts "eco: no net to route again, the routed wires are kept"
    report_corner_slack eco_after
    report_electrical eco_after $reports/6_eco_electrical.rpt
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
        > $reports/6_eco_setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_eco_hold_paths.rpt
    write_db $::env(TOP_RESULT)
    exit
}

# Give each net to be routed again its guides
# A net keeps its own first guides and takes those of every net that one of its pins was on
# before, so that a new buffer's net follows the net that it was cut from, and each pin gets
# the gcells around it on M1 to M7, so that it meets those guides on whichever layer they
# pass. A net whose guides are then not all joined (the router stops on such a net with
# DRT-0218) gets the box over its pins, one gcell wider, on M1 to M7 instead. Every other net
# keeps its wires and first guides.
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set guide_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend guide_layers [$tech findLayer $name]
}

# Guides as {level x0 y0 x1 y1}, level 0 for M1; joined on one layer where they touch, and
# across adjacent layers where they overlap
proc guides_joined {guides} {
    set count [llength $guides]
    if {$count < 2} {
        return 1
    }
    set group {}
    for {set i 0} {$i < $count} {incr i} {
        lappend group $i
    }
    proc find_group {index} {
        upvar group group
        while {[lindex $group $index] != $index} {
            set index [lindex $group $index]
        }
        return $index
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $guides $i] li ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $guides $j] lj bx0 by0 bx1 by1
            set step [expr {abs($li - $lj)}]
            if {$step > 1} {
                continue
            }
            if {$step == 0} {
                set joined [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
            } else {
                set joined [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
            }
            if {$joined} {
                lset group [find_group $i] [find_group $j]
            }
        }
    }
    set root [find_group 0]
    for {set i 1} {$i < $count} {incr i} {
        if {[find_group $i] != $root} {
            return 0
        }
    }
    return 1
}

proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc level_of {layer} {
    return [expr {[$layer getRoutingLevel] - 1}]
}

set guided 0
set ripped 0
set boxed 0
foreach name [dict keys $rip] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    # Own guides, the guides of the nets that its pins came from, and a stack at each pin
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [level_of [$guide getLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set sources {}
    foreach pin [net_pins $net] {
        if {[dict exists $net_of_pin $pin]} {
            lappend sources [dict get $net_of_pin $pin]
        }
    }
    foreach source [lsort -unique $sources] {
        if {$source eq $name || ![dict exists $guides_before $source]} {
            continue
        }
        foreach guide [dict get $guides_before $source] {
            lassign $guide layer via_layer box congested
            lappend guides [list [level_of $layer] {*}$box]
        }
    }
    set points [pin_points $net]
    foreach point $points {
        lassign $point x y
        set column [gcell_index $xs $x]
        set row [gcell_index $ys $y]
        set box [gcell_box $xs $ys $die [expr {max(0, $column - 1)}] [expr {max(0, $row - 1)}] \
            [expr {min([llength $xs] - 1, $column + 1)}] [expr {min([llength $ys] - 1, $row + 1)}]]
        for {set level 1} {$level < [llength $guide_layers]} {incr level} {
            lappend guides [list $level {*}$box]
        }
        set box [gcell_box $xs $ys $die $column $row $column $row]
        lappend guides [list 0 {*}$box]
    }
    if {![guides_joined $guides]} {
        set columns [lmap point $points {gcell_index $xs [lindex $point 0]}]
        set rows [lmap point $points {gcell_index $ys [lindex $point 1]}]
        set box [gcell_box $xs $ys $die [expr {max(0, [tcl::mathfunc::min {*}$columns] - 1)}] \
            [expr {max(0, [tcl::mathfunc::min {*}$rows] - 1)}] \
            [expr {min([llength $xs] - 1, [tcl::mathfunc::max {*}$columns] + 1)}] \
            [expr {min([llength $ys] - 1, [tcl::mathfunc::max {*}$rows] + 1)}]]
        set guides {}
        for {set level 1} {$level < [llength $guide_layers]} {incr level} {
            lappend guides [list $level {*}$box]
        }
        foreach point $points {
            set column [gcell_index $xs [lindex $point 0]]
            set row [gcell_index $ys [lindex $point 1]]
            lappend guides [list 0 {*}[gcell_box $xs $ys $die $column $row $column $row]]
        }
        incr boxed
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide [lsort -unique $guides] {
        lassign $guide level x0 y0 x1 y1
        set layer [lindex $guide_layers $level]
        set via_layer [lindex $guide_layers [expr {min($level + 1, [llength $guide_layers] - 1)}]]
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr guided
}
puts "eco: the wires of $ripped nets taken up, $guided nets given guides ($boxed over their pins' box),\
    $flavour_only cells of another flavour only"

# Put every swapped cell back on its first master for the router
puts "eco: [set_masters 0] swapped cells back on their first masters for the router"

# Detailed route around the kept wires
# The router keeps every routed net and routes the nets without wires on their guides. A pin
# that it cannot reach (DRT-1231) stops it; the nets of that pin's cell are then taken up too,
# with guides around their pins, and the router runs again, at most three times.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations $reports/6_eco_drc.rpt
set step [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    file delete $violations
    if {![catch {detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)} message]} {
        break
    }
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]} {
        error $message
    }
    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    puts "eco: router attempt $attempt stopped at $pin, taking up the nets of [$inst getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: detailed route in [elapsed $step] s"
set count 0
if {[file exists $violations]} {
    set handle [open $violations]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $count violations left by the router, see $violations"
set antennas [check_antennas -report_file $reports/6_eco_antenna.rpt]
puts "eco: $antennas antenna violations"
set unrouted [unrouted_nets]
puts "eco: $unrouted nets without wires, $unrouted_before before"

# Make the swaps again
puts "eco: [set_masters 1] cells swapped again after the router"

puts "eco: [rename_shared_nets] more nets that share an instance's name renamed"

# Write the database, then report on its routed wires
# A stage that lost a net's wires fails after the database is written, so that it can be
# inspected. Router violations are left to sign-off's routing group, as after the route stage.
write_db $::env(TOP_RESULT)
set step [clock seconds]
read_routed_parasitics $::env(TOP_RESULT) after
report_clock_arrival eco_after $reports/6_eco_clock_arrival.rpt
report_corner_slack eco_after
report_electrical eco_after $reports/6_eco_electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_eco_hold_paths.rpt
puts "eco: extraction and reports in [elapsed $step] s"
if {$unrouted > $unrouted_before} {
    error "eco: $unrouted nets without wires ($unrouted_before before)"
}
