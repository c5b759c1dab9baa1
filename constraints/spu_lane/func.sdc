# spu_lane functional mode

set sdc_version 2.1
set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so it is derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable
# scan_en is held low in functional operation and changes only in test, where the shift mode
# times it at the 100 MHz shift clock. The SI pins keep their checks, so repair still sees the
# shift paths.
set_case_analysis 0 [get_ports scan_en]

# Port environment
# Every lane port faces a spine buffer of the top. The abstract views are written without the
# driving cell, because write_timing_model would add its delay to every arc.
set core_inputs [get_ports {in_valid in_data[*] in_count[*] in_last in_apply out_ready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_count[*] out_dest[*] out_last scan_out[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
if {![info exists ::lane_abstract] || !$::lane_abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# The lane ports meet registers of the top's spine through 100 to 200 um of buffered wire. At SS,
# LVT cells: a spine register's clock-to-output is 100 ps and its setup 17 ps, and a 50 um stage
# of wire with a BUFx4 takes 52 ps (45 ps cell, 7 ps RC), so 200 um costs 208 ps.
#   input max:  100 + 208 = 308 ps, with 5% variation 323 ps, taken as 330 ps
#   output max: 208 + 17 = 225 ps, with 5% variation 236 ps, taken as 240 ps
# At FF, clock-to-output is 48 ps and hold 8 ps, and no credit is taken for the wire.
#   input min:  50 ps
#   output min: -10 ps
# The ring ports join neighbouring ring nodes on the 10 ns ring clock and get 4 ns each way,
# as the top's ring ports do.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$core_clock -max 330 $core_inputs
set_input_delay {*}$core_clock -min 50 $core_inputs
set_output_delay {*}$core_clock -max 240 $core_outputs
set_output_delay {*}$core_clock -min -10 $core_outputs
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 50 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min -10 $ring_outputs

# Clock domain crossings
# clk and ring_clk are asynchronous. The apply request and its acknowledge cross through two-flop
# synchronizers, and the SHIFT value is held in the ring node until the acknowledge returns, so
# the core captures it at least two core cycles after the request rose. Each crossing is bounded
# by one core period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
