# Lane global placement and scan

source [file dirname [file normalize [info script]]]/load.tcl

# Swap in scan flops
scan_swap scan_en

# Place globally, driven by timing
# The quick check in continuous integration leaves timing out, which saves most of the run.
set timing_driven [expr {[info exists ::env(LANE_QUICK)] && $::env(LANE_QUICK) ? {} : {-timing_driven}}]
global_placement {*}$timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains by location
scan_stitch $scan_chains scan_en scan_in scan_out

# Check constraints and supplies
check_constraints $reports/4_1_check_setup.rpt
check_supplies
report_figures $reports/4_1_figures.rpt
estimate_parasitics -placement
report_slack global

write_db $::env(LANE_RESULT)
