# bimini_spu functional mode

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

# Scan enable
# scan_en is held low in functional operation. The flow leaves it free, so that repair sees
# the shift paths in the same session, and drops its setup check at the core clock, because
# scan_en changes only between shift and capture, at the tester's pace.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set stream_inputs [get_ports {s*_axis_tvalid s*_axis_tdata[*] s*_axis_tkeep[*] s*_axis_tlast m*_axis_tready}]
set stream_outputs [get_ports {s*_axis_tready m*_axis_tvalid m*_axis_tdata[*] m*_axis_tkeep[*] m*_axis_tdest[*] m*_axis_tlast}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Stream ports
# The adjacent DMA fabric launches inputs 450 ps after the clock and captures outputs
# 500 ps before it, both against the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$core_clock -max 450 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Ring ports
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports
# In functional operation scan_en is 0, so every scan mux ignores scan_in, and scan_out only
# shows a functional register. The lane views carry no scan_en condition, so the setup checks
# of the chain ports are dropped here, while their hold checks stay.
set_input_delay {*}$core_clock -max 100 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 100 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to $scan_outputs

# Resets
# rst_n and ring_rst_n clear the reset synchronizers asynchronously and are released through
# them, so each is bounded by one period of its clock, with no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# The sticky STATUS flags of the input slices cross to node 0 of the ring through two-flop
# synchronizers and are read several ring cycles later, so the crossing is bounded by one
# core period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The flag that reports a returned apply crosses from the ring exit to the input slices
# through a two-flop synchronizer. It stays high for a whole ring cycle, ten core periods, so
# the crossing is bounded by one core period, with no hold check. It is the only functional
# path of the top's own logic from ring_clk to clk. The top scan chains also pass from ring
# registers to core registers through lockup latches, and those paths carry data only in
# shift, where both clocks are one, so the same bound covers them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
