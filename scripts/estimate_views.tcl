# Netlist and estimated parasitics of a placed level

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit.tcl
source $script_dir/../flow/common/report.tcl
set level $::env(MEASURE_LEVEL)
source $script_dir/../flow/[dict get {lane spu_lane top bimini_spu} $level]/settings.tcl
set_thread_count $::env(THREADS)

# Load the slow corner
set corners SS
source $script_dir/../flow/common/corners.tcl
if {$level eq "top"} {
    read_liberty -corner SS $::env(MEASURE_LANE_LIB)
}
read_db $::env(MEASURE_INPUT)

# Write the netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[physical_only $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(MEASURE_NETLIST)
puts "estimate: wrote $::env(MEASURE_NETLIST)"

# Estimate the wires from placement
# These parasitics serve only while no routed level exists. Clock nets take M5, as in the
# lane's clock tree session.
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
puts "estimate: wrote $::env(MEASURE_SPEF)"
