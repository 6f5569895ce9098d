# Port budgets by interface

# Neighbour drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Feature stream from the filterbank
set feature_in [get_ports {feature_valid feature_data[*]}]
set_input_delay {*}$core_edge -max 3.4 $feature_in
set_input_delay {*}$core_edge -min 0.0 $feature_in
set_output_delay {*}$core_edge -max 3.4 [get_ports feature_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports feature_ready]

# Weight load from the boot DMA
set weight_in [get_ports {weight_valid weight_data[*]}]
set_input_delay {*}$core_edge -max 4.25 $weight_in
set_input_delay {*}$core_edge -min 0.0 $weight_in
set_output_delay {*}$core_edge -max 4.25 [get_ports weight_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports weight_ready]

# Result stream to the gain stage
set result_out [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_edge -max 4.25 $result_out
set_output_delay {*}$core_edge -min 0.0 $result_out
set_input_delay {*}$core_edge -max 4.25 [get_ports result_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports result_ready]

# Frame control
set_input_delay {*}$core_edge -max 4.6 [get_ports frame_start]
set_input_delay {*}$core_edge -min 0.0 [get_ports frame_start]
set_output_delay {*}$core_edge -max 4.6 [get_ports frame_done]
set_output_delay {*}$core_edge -min 0.0 [get_ports frame_done]

# Configuration ring
# ring_rst_n is driven on ring_clk like the ring data, so it is timed with the same budget and gets recovery and removal checks.
set ring_in [get_ports {ring_rst_n ring_shift ring_update ring_in}]
set_input_delay {*}$ring_edge -max 22.0 $ring_in
set_input_delay {*}$ring_edge -min 0.0 $ring_in
set_output_delay {*}$ring_edge -max 22.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Test ports
# The tester budget is our own choice: a fifth of the period, which is 8 ns of the 40 ns shift period.
# Chains 0 to 6 run on clk and chain 7 on ring_clk.
set core_scan_budget [expr {0.2 * $clk_period}]
set ring_scan_budget [expr {0.2 * $ring_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# scan_en and test_mode are held by case analysis in each sign-off mode, so their delay counts from clk alone.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $core_scan_budget $test_in
set_input_delay {*}$core_edge -min 0.0 $test_in

# Core reset
# rst_n is asynchronous to clk. Its path to the synchronizer, and in test mode past it, is bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
