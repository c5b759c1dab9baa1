# Lane abstract views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/settings.tcl
set view $::env(LANE_VIEW)
set result $::env(LANE_RESULT)

# Write the LEF
if {$view eq "lef"} {
    read_db $::env(LANE_INPUT)
    write_abstract_lef -bloat_occupied_layers $result
    puts "abstract: wrote $result"
    exit
}

# Load one corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corners [list $view]
source $flow_dir/../common/corners.tcl
read_db $::env(LANE_INPUT)

# Find whether the lane is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Read the constraints without the driving cells and the output load
# write_timing_model would count the driver's delay into every arc, and it adds the table's load
# to an arrival that already holds the SDC's load. The load is removed ahead of the parasitics,
# since a load set after them is timed wrongly. The clocks of a routed lane are propagated, so
# that each arc carries the tree's insertion delay.
set ::lane_abstract 1
set ::clock_tree_built $routed
read_constraints $::env(LANE_SDC)
set_load 0 [all_outputs]

# Extract a routed lane, estimate a placed one
source $rc_script
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef $result.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set source "the routed lane with extracted parasitics and propagated clocks"
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set source "placement with estimated parasitics"
}

# Write the model
set base [regsub {\.lib(\.tmp)?$} $result {}]
set model $base.model
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $model
puts "abstract: wrote the model $model"

# Find the clock of every timed port in the model
set port_clocks {}
set handle [open $model]
while {[gets $handle line] >= 0} {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
        continue
    }
    if {[regexp {related_pin : "(\w+)"} $line -> clock]} {
        dict set port_clocks $name $clock
    }
}
close $handle
set inputs {}
set outputs {}
dict for {name clock} $port_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set clock_ports [get_ports [lsort -unique [dict values $port_clocks]]]
puts "abstract: [llength $inputs] inputs and [llength $outputs] outputs in the model"

# Time every port from its clock's ideal edge
# A port then reads its arc as a slack: the setup arc is the period less the setup slack, the
# hold arc the negative hold slack, and an output's delay the period less its setup slack.
set_clock_uncertainty 0 [all_clocks]
dict for {name clock} $port_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

proc period {name} {
    return [get_property [get_clocks [dict get $::port_clocks $name]] period]
}

# Measure the setup and hold arcs with the lane's derates
# write_timing_model leaves set_timing_derate out, and the top derates a view's clock-to-output
# arcs but never its setup and hold arcs, so these carry the lane's OCV themselves. Each arc is
# a table over the clock pin's slew and the data pin's slew, because the top drives some lane
# pins from small gates, and a slower clock edge delays the whole lane tree.
set clock_slews {5 40 80}
set data_slews {5 40 80 160 320}
set handle [open $base.arcs w]
puts $handle "clock_slews $clock_slews"
puts $handle "data_slews $data_slews"
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set setup [expr {[period $name] - [get_property $port slack_max_$rf]}]
                set hold [expr {-[get_property $port slack_min_$rf]}]
                puts $handle [format "check %s setup %s %s %s %.5f" $name $rf $clock_slew $data_slew $setup]
                puts $handle [format "check %s hold %s %s %s %.5f" $name $rf $clock_slew $data_slew $hold]
            }
        }
    }
    puts "abstract: setup and hold arcs measured at a clock slew of $clock_slew ps"
}

# Measure the scan enable's setup and hold arcs, one pair for each clock
# The functional SDC holds scan_en at 0, so the model has no arc on it, and the top could not
# time its scan_en tree into a lane's pin in the shift mode. Here scan_en is free and launched
# from the ideal edge of each clock, and a path from it counts only where the same clock
# captures it (the search names the launch and capture clock, and takes scan_en's edge through
# the pins that the port drives), so each clock gets arcs of its own: the top brings the two
# clocks to a lane's pins with different insertion delays. Each path starts and ends in one clock, so an arc does not
# depend on the period, and the shift mode reads it at 100 MHz. The functional SDC gave scan_en
# an input delay against clk with a reference pin, which OpenSTA can only replace with another
# delay against clk (see the sign-off command's sdc.tcl), so the delay against clk replaces it
# and those against the other clocks are added. An exception through scan_en's net crashed
# OpenSTA's path search, so none is set. The case analysis is restored afterwards, so the
# remaining measurements see the model's own conditions.
set scan_enable [get_ports scan_en]
set scan_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
if {[llength $scan_loads] == 0} {
    puts "abstract: FAIL, the port scan_en drives no pin"
    exit 1
}
set scan_clocks [get_clocks *]
if {[lsearch -exact [lmap clock $scan_clocks {get_name $clock}] clk] < 0} {
    puts "abstract: FAIL, no clock clk to time scan_en against"
    exit 1
}
unset_case_analysis $scan_enable
set_input_delay 0 -clock [get_clocks clk] $scan_enable
foreach clock $scan_clocks {
    if {[get_name $clock] ne "clk"} {
        set_input_delay 0 -clock $clock -add_delay $scan_enable
    }
}
foreach clock $scan_clocks {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_ports
        foreach data_slew $data_slews {
            set_input_transition $data_slew $scan_enable
            foreach rf {rise fall} {
                foreach check {setup hold} side {max min} {
                    set paths [find_timing_paths -from $clock -${rf}_through $scan_loads -to $clock -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1]
                    if {[llength $paths] == 0} {
                        puts "abstract: FAIL, no $check path from scan_en $rf to the SE pins of $clock_name"
                        exit 1
                    }
                    set path [lindex $paths 0]
                    set start_clock [get_name [get_property $path startpoint_clock]]
                    set end_clock [get_name [get_property $path endpoint_clock]]
                    if {$start_clock ne $clock_name || $end_clock ne $clock_name} {
                        puts "abstract: FAIL, the $check path from scan_en to $clock_name runs from $start_clock to $end_clock"
                        exit 1
                    }
                    set slack [get_property $path slack]
                    set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                    puts $handle [format "shift scan_en %s %s %s %s %s %.5f" $clock_name $check $rf \
                        $clock_slew $data_slew $value]
                }
            }
        }
    }
    puts "abstract: scan_en setup and hold arcs measured against $clock_name"
}
set_case_analysis 0 $scan_enable
set_input_transition 0 $scan_enable


# Measure the clock-to-output delays without derates
# The top derates these arcs itself. The model holds the late delay at a clock slew of 0; only
# one delay fits a Liberty arc, so the slow view keeps the late one for setup, and the typical
# and fast views take the early one, since hold binds there.
unset_timing_derate
set output_side [expr {$view eq "SS" ? "max" : "min"}]
puts $handle "output_side $output_side"
set_input_transition 0 $inputs
foreach clock_slew [concat 0 $clock_slews] {
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set late [expr {[period $name] - [get_property $port slack_max_$rf]}]
            set early [get_property $port slack_min_$rf]
            puts $handle [format "output %s %s %s %.5f %.5f" $name $rf $clock_slew $late $early]
        }
    }
}
puts "abstract: clock-to-output delays measured"

# Measure again under the model's own conditions
# The view is written only where these match the model's arcs, which proves the measurement.
set_input_transition 0 [concat $inputs $clock_ports]
foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        set setup [expr {[period $name] - [get_property $port slack_max_$rf]}]
        set hold [expr {-[get_property $port slack_min_$rf]}]
        puts $handle [format "nominal %s setup %s %.5f" $name $rf $setup]
        puts $handle [format "nominal %s hold %s %.5f" $name $rf $hold]
    }
}
close $handle
puts "abstract: wrote the arcs $base.arcs"

# Write the timing view from the model and the arcs
exec python3 $flow_dir/view_arcs.py --model $model --arcs $base.arcs --out $result >@ stdout 2>@ stderr
puts "abstract: wrote $result from $source"
