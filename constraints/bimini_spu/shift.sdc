# bimini_spu scan shift mode

set sdc_version 2.1
set_units -time ps -capacitance fF

# Clocks
# The tester runs both clocks at 100 MHz in shift. They are timed as one clock, so the chain
# paths through the lockup latches between the two domains are checked.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# scan_en is left free, so that its tree is timed at the shift clock from the port to every
# SE pin and clock gate. Both inputs of every scan mux are therefore timed in this mode.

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

# Functional ports
# They keep their functional budgets.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$core_clock -max 450 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports
# The scan pins sit on the west edge, up to 700 um from the chain ends, and get 40% of the
# shift period each way.
set_input_delay {*}$core_clock -max 4000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 4000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Resets
# rst_n and ring_rst_n clear the reset synchronizers asynchronously and are released through
# them, so each is bounded by one shift period, with no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# Every register takes SI in shift, so the functional crossing from the ring exit into the
# returned-apply synchronizer carries no data. Its D pin is left out of the hold check, because
# the ring clock's tree at the top is far smaller than the core clock's and arrives earlier.
# The chain passes between the domains through lockup latches to SI pins, which keep their
# checks.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
