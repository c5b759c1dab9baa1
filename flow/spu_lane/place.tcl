# Lane repair and legal placement

source [file dirname [file normalize [info script]]]/load.tcl

# Repair electrical rules and setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check constraints and supplies
check_constraints $reports/4_check_setup.rpt
check_supplies

# Report
# Clocks are ideal here, with no insertion delay. Port budgets count from the mean clock arrival
# at the registers, so an equal latency at every register would cancel, and skew falls inside
# the 30 ps setup uncertainty.
estimate_parasitics -placement
report_figures $reports/4_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/4_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/4_hold_paths.rpt
report_slack place

write_db $::env(LANE_RESULT)
