# Top abstract views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/settings.tcl
set view $::env(TOP_VIEW)
set result $::env(TOP_RESULT)

# Write the LEF
if {$view eq "lef"} {
    read_db $::env(TOP_INPUT)
    write_abstract_lef -bloat_occupied_layers $result
    puts "abstract: wrote $result"
    exit
}

# Load one corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
define_corners $view
foreach lib $cell_libs($view) {
    read_liberty -corner $view $lib
}
read_liberty -corner $view $::env(LANE_ABSTRACT)/spu_lane_$view.lib
read_db $::env(TOP_INPUT)

# Read the extracted parasitics of the final layout
set spef $::env(TOP_SPEF_DIR)/bimini_spu_$view.spef
read_spef -corner $view $spef

# Read the constraints without the driving cells
# write_timing_model would count the driver's delay into every arc, so the functional SDC is
# read from a copy without its set_driving_cell line.
set handle [open $::env(TOP_SDC)]
set text [read $handle]
close $handle
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "abstract: $::env(TOP_SDC) sets no driving cell, so the copy would match it"
}
set sdc $result.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_constraints $sdc
file delete $sdc
puts "abstract: read $::env(TOP_SDC) without its $dropped set_driving_cell lines"

# Write the timing view
write_timing_model -library_name bimini_spu_$view -cell_name bimini_spu $result
puts "abstract: wrote $result from the final layout with extracted parasitics"
