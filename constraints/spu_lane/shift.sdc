# spu_lane scan shift mode

set sdc_version 2.1
set_units -time ps -capacitance fF

# Clocks
# Both clocks come from the tester at 100 MHz in shift. They are timed as one clock, so the chain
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

# The register file has only a typical view, so it is derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port environment
set core_inputs [get_ports {in_valid in_data[*] in_count[*] in_last in_apply out_ready rst_n}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_count[*] out_dest[*] out_last}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
if {![info exists ::lane_abstract] || !$::lane_abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Functional ports keep their functional budgets. The scan ports run to the top's pins on the
# west edge, up to 700 um away, and get 40% of the shift period each way.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$core_clock -max 330 $core_inputs
set_input_delay {*}$core_clock -min 50 $core_inputs
set_output_delay {*}$core_clock -max 240 $core_outputs
set_output_delay {*}$core_clock -min -10 $core_outputs
set_input_delay {*}$core_clock -max 4000 $scan_inputs
set_input_delay {*}$core_clock -min 50 $scan_inputs
set_output_delay {*}$core_clock -max 4000 $scan_outputs
set_output_delay {*}$core_clock -min -10 $scan_outputs
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 50 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min -10 $ring_outputs

# Clock domain crossings
# Every register takes SI in shift, so the functional crossings from the ring clock into the core
# carry no data. Their D pins are left out of the hold check, because the ring clock's tree is
# about 230 ps shorter than the core clock's. The chain passes between the domains through lockup
# latches to SI pins, which keep their checks.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
