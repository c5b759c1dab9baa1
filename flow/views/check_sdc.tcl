# Hand-off constraints check

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
set view $::env(VIEW_SDC)

# Refuse any reference outside the constraints
set handle [open $view]
set text [read $handle]
close $handle
set faults 0
set number 0
proc fault {message} {
    if {$::faults < 20} {
        puts "check_sdc: $message"
    }
    incr ::faults
}
foreach line [split $text \n] {
    incr number
    # Object names in braces may hold a dollar sign, as a synthesized register's name does
    set bare [regsub -all {\{[^{}\s]*\}} $line {}]
    if {[regexp {^\s*(source|package|namespace|proc)\M|at_mean_arrival|mean_clock_arrival|\$|\[\s*info\M} $bare]} {
        fault "$view:$number names a command or variable outside the constraints: $line"
    }
    if {[regexp {^\s*set_(input|output)_delay\M} $line] && ![regexp -- {-reference_pin} $line]} {
        fault "$view:$number has a budget without a reference pin: $line"
    }
}
if {![regexp -line {^\s*set_input_delay\M} $text]} {
    fault "$view sets no input delay"
}

# Load the netlist at every corner and read the view
source $flow_dir/../common/corners.tcl
if {[info exists ::env(LANE_ABSTRACT)] && $::env(LANE_ABSTRACT) ne ""} {
    foreach corner $corners {
        read_liberty -corner $corner $::env(LANE_ABSTRACT)/spu_lane_$corner.lib
    }
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
if {[catch {read_sdc $view} message]} {
    fault "reading $view failed: $message"
} else {
    # Write it back: every line that the reader took reappears, in any order
    write_sdc -no_timestamp $::env(VIEW_WORK)/again.sdc
    set handle [open $::env(VIEW_WORK)/again.sdc]
    set again [read $handle]
    close $handle
    set strip {^(#.*|set sdc_version .*|set_units .*|current_design .*|\s*)$}
    set written [lsort [lsearch -all -inline -not -regexp [split $text \n] $strip]]
    set reread [lsort [lsearch -all -inline -not -regexp [split $again \n] $strip]]
    if {$written ne $reread} {
        fault "$view reads back as [llength $reread] lines, not its own [llength $written]"
    }
}

if {$faults} {
    puts "check_sdc: FAIL, $faults faults in $view"
    exit 1
}
puts "check_sdc: pass, $view reads back line for line in a session without the sign-off installation's Tcl"
