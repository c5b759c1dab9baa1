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

# Read the constraints without the driving cells
# write_timing_model would count the driver's delay into every arc.
set ::lane_abstract 1
read_constraints $::env(LANE_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $result
puts "abstract: wrote $result from placement with estimated parasitics"
