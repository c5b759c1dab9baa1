# Top placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/settings.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Load the design at the slow corner
foreach lib $cell_libs(SS) {
    read_liberty $lib
}
read_liberty $::env(LANE_ABSTRACT)/spu_lane_SS.lib
read_db $::env(TOP_PDN_DB)
set ::scan_enable_free 1
read_sdc $::env(TOP_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Limit fanout
# Without a limit, repair turns a wide net such as the scan enable into one long chain of buffers.
set_max_fanout $max_fanout [current_design]

# Place globally
# Timing-driven placement stops with RSZ-2008 on the real lane outline, while rebuffering a net
# that crosses a lane, so timing is left to the repair steps below.
global_placement -density $place_density -pad_left 1 -pad_right 1

# Release the flops that the floorplan held in place
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Stitch the top chains by location
scan_stitch $top_scan_chains scan_en scan_in scan_out

# Buffer every port beside its pin
buffer_ports -inputs -outputs

# Size up the TREADY port buffers
# Each one drives about 100 um of M7 over an upper lane, or up the free column, to the control
# of its FIFO, and the default BUFx2 leaves a slew of 180 ps at the far end.
foreach port [get_ports m*_axis_tready] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            replace_cell [[$iterm getInst] getName] $tready_buffer
        }
    }
}

# Move the stream TREADY output buffers over their pins, to the spine's edge, and size them up
# The s*_axis_tready pins stand on the south edge under a lane of the lower row, and buffer_ports
# puts each buffer beside its pin, in the 6.2 um strip under the lane. Its input then comes over
# the lane from the slice: in the whole run of commit c78a98f one INVx1 drove that wire and four
# loads at global route, 44.8 fF with a slew of 494 ps at SS, the output buffer took 216 ps, and
# s1_axis_tready missed setup by 94.8 ps; in the whole run of commit 327fc7f the input of this
# buffer (output4687/A) had the final stage's worst slew, 635 ps. At the spine's edge over its
# pin, the buffer takes its input beside the slice and drives the wire over the lane itself,
# sized like the TREADY input buffers. In two trials of the placement and tree stages of commit
# c78a98f that differ only in this change, the four outputs' setup slack at SS after the tree
# stage rose by 77 to 108 ps (s1_axis_tready from 118.9 to 226.5 ps, on wires estimated from
# placement); at global route, in the trial with it, s1_axis_tready was not among the twenty
# worst paths.
set moved_outputs 0
foreach port [get_ports s*_axis_tready] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set edge ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax] && [$box yMin] < [$pin_box yMax] + 10 * [$block getDbUnitsPerMicron]} {
            set edge [expr {[$box yMax] + int($lane_halo * [$block getDbUnitsPerMicron])}]
        }
    }
    if {$edge eq ""} {
        error "place: no lane stands over the pin of [$bterm getName]"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            replace_cell [$buffer getName] $tready_buffer
            set width [[$buffer getMaster] getWidth]
            $buffer setLocation [expr {$pin_x - $width / 2}] $edge
            incr moved_outputs
        }
    }
}
if {$moved_outputs != 4} {
    error "place: $moved_outputs stream TREADY output buffers moved, 4 expected"
}
puts "place: $moved_outputs stream TREADY output buffers moved over their pins and sized to $tready_buffer"

# Move the stream input buffers to their loads
# The stream input pins stand on the south edge under lane 2i, and their entry registers at the
# foot of the spine over that lane. A port buffer beside its pin, in the 6.2 um strip, would take
# each net down to M1 and back up to M7 inside the strip, 579 times under each lane, and the
# strip's horizontal tracks overflowed in a trial global route. Beside its loads, the buffer
# leaves each pin's net one straight M7 wire over the lane.
set moved_buffers 0
foreach port [get_ports {s*_axis_tvalid s*_axis_tlast s*_axis_tkeep[*] s*_axis_tdata[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set buffer [$iterm getInst]
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
        if {$loads == 0} {
            error "place: the port buffer [$buffer getName] of [$bterm getName] drives nothing"
        }
        $buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
        incr moved_buffers
    }
}
puts "place: $moved_buffers stream input buffers moved to their loads"

# Keep repair off the stream port nets
# Each stream port net now runs from its pin to its port buffer over a lane, or up the free
# column. A hold buffer that the tree stage's repair put on such a net stood beside the pin, in
# the strip or a channel, and took the net on a detour of up to 800 um in a trial global route.
# Repair therefore works behind the port buffers.
set kept_nets 0
foreach port [get_ports {s*_axis_* m*_axis_*}] {
    [[$block findBTerm [get_full_name $port]] getNet] setDoNotTouch 1
    incr kept_nets
}
puts "place: $kept_nets stream port nets kept from repair"

# Buffer the lane outputs that reach far
# A lane output pin drives its wire from the lane's own output cell, whose view gives 270 ps of
# slew at 46 fF and sets no slew limit, so repair never judged these nets. In the build of
# commit ba99495, pair 3's merge stood beside lane 6, 511 of lane 7's outputs ran 120 to 200 um
# to it on M4, mostly, and 247 load pins read up to 453 ps of slew at SS on extracted wires
# (44 fF on 202 um, where the placement estimate gives 35 fF). Each lane output whose farthest
# load stands more than $lane_output_reach um from its pin gets a $lane_output_buffer beside the
# pin, on the spine's side, which then drives the wire.
set dbu [$block getDbUnitsPerMicron]
set lane_buffers 0
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} {
        continue
    }
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set reach 0
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] x y
                set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {$reach <= $lane_output_reach * $dbu || [llength $loads] == 0} {
            continue
        }
        set outside [expr {$pin_y > ([$lane_box yMin] + [$lane_box yMax]) / 2 ? 1 : -1}]
        set y [expr {double($pin_y) / $dbu + $outside * ($lane_halo + 1.0)}]
        insert_buffer -buffer_cell $lane_output_buffer -net [get_nets -of_objects [get_pins [$lane getName]/[[$iterm getMTerm] getName]]] \
            -load_pins $loads -location [list [expr {double($pin_x) / $dbu}] $y] -buffer_name lane_output_$lane_buffers
        incr lane_buffers
    }
}
puts "place: $lane_buffers lane outputs buffered beside their pins"

# Build the scan enable tree by location
# Repair would rebuild one Steiner tree over all 15,000 scan enable pins after every buffer it
# adds, which takes hours here, so the pins first get one buffer per tile.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {int($scan_enable_tile * $dbu)}]
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$port_buffer findITerm Y] getNet]
set tiles {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
    }
}
set index 0
dict for {key iterms} $tiles {
    lassign $key column row
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $scan_enable_buffer -net [get_nets [$enable_net getName]] -load_pins $pins \
        -location [list [expr {($column + 0.5) * $scan_enable_tile}] [expr {($row + 0.5) * $scan_enable_tile}]] \
        -buffer_name scan_enable_tile_$index
    incr index
}
puts "place: scan enable tree of $index tiles"

# Repair electrical rules and setup
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Repair slew again with a margin
# Without it, single cells that drive a lane pin across the spine keep their output slew above
# the limit, because repair judges the far end of the wire.
repair_design -slew_margin $slew_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect new cells to the supplies
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "place: $open_pins supply pins are not connected"
}

# Report placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} \
    -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports/place_setup_ends.txt
report_worst_slack -max -digits 1 > $reports/place_summary.txt
report_tns -max -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt

# Count the top's own cells
set own_cells 0
set own_area 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr own_cells
    set own_area [expr {$own_area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set handle [open $reports/place_cells.txt w]
puts $handle [format "own cells %d" $own_cells]
puts $handle [format "own cell area %.1f um2" [expr {double($own_area) / $dbu / $dbu}]]
puts $handle [format "SLVT share %.1f%%" [expr {100.0 * $slvt_cells / $own_cells}]]
close $handle

write_db $::env(TOP_PLACE_DB)
