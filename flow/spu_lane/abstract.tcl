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

# Extract a routed lane, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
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

# Read the constraints without the driving cells
# write_timing_model would count the driver's delay into every arc. The clocks of a routed lane
# are propagated, so that each arc carries the tree's insertion delay.
set ::lane_abstract 1
set ::clock_tree_built $routed
read_constraints $::env(LANE_SDC)

# Write the timing view
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $result
puts "abstract: wrote $result from $source"
