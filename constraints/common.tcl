# Constraints shared by both modes

source /opt/signoff/sdc.tcl

# Clocks
# The mode file that sources this one sets core_period.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set clock_ports [get_ports {clk_core ring_clk}]
# Leave the inputs undriven while a timing view is written, because
# write_timing_model counts a port's driving cell into every arc and the top
# adds its own driver again.
if {![info exists ::writing_timing_view] || !$::writing_timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Symbol stream
set core_share [expr {0.40 * $core_period}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $core_share [get_ports {sym_valid sym_iq[*] sym_side[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_iq[*] sym_side[*]}]
set_output_delay {*}$outside -max $core_share [get_ports sym_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sym_ready]

# Result
set result_share [expr {0.35 * $core_period}]
set_output_delay {*}$outside -max $result_share [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max $result_share [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]

# Control ring
set ring_share [expr {0.40 * 40.0}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $ring_share [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_share [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Test ports
# Chain 0 holds the ring_clk registers, chains 1 to 7 the clk_core registers.
set test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $core_share $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $core_share $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
set_input_delay {*}$ring_outside -max $ring_share [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max $ring_share [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[0]}]

# Asynchronous resets
# Both resets are asserted asynchronously and released through a reset
# synchronizer in their own domain, so hold is not checked and setup is
# bounded by one clk_core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold of an asynchronous input is not checked; the synchronizer covers it.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Clock domain crossings
# clk_core and ring_clk are asynchronous. Every crossing goes through a
# request and acknowledge pair with two-flop synchronizers, so each direction
# is bounded by one clk_core period instead of being timed.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Bound the reverse direction alike, for the acknowledge and the ring's view of core status.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks is not checked; the synchronizers cover it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Hold in the reverse direction is not checked either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
