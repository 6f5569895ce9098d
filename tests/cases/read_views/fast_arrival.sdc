# illiniza_a, func mode, slow corner, with the fast corner's arrival
# The slow corner's file of the release 1.0 hand-off, with every port delay counted from the fast corner's
# mean clock arrival (clk 0.7292 ns, ring_clk 0.2234 ns) in place of the slow corner's (clk 1.6569 ns,
# ring_clk 0.5011 ns). The inputs then arrive about 0.93 ns early at the slow corner and miss hold.

# Clocks and derates (constraints/clocks.sdc)
create_clock -name clk -period 8.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 1.0 [get_clocks ring_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode (constraints/func.sdc)
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive, load and reference clocks (constraints/boundary.sdc)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Functional port budgets by interface (constraints/interfaces.sdc)
set_input_delay -clock clk -max 4.1292 [get_ports {feature_valid feature_data[*]}]
set_input_delay -clock clk -min 0.7292 [get_ports {feature_valid feature_data[*]}]
set_output_delay -clock clk -max 2.6708 [get_ports feature_ready]
set_output_delay -clock clk -min -0.7292 [get_ports feature_ready]
set_input_delay -clock clk -max 4.9792 [get_ports {weight_valid weight_first weight_data[*]}]
set_input_delay -clock clk -min 0.7292 [get_ports {weight_valid weight_first weight_data[*]}]
set_output_delay -clock clk -max 3.5208 [get_ports weight_ready]
set_output_delay -clock clk -min -0.7292 [get_ports weight_ready]
set_output_delay -clock clk -max 3.5208 [get_ports {result_valid result_data[*]}]
set_output_delay -clock clk -min -0.7292 [get_ports {result_valid result_data[*]}]
set_input_delay -clock clk -max 4.9792 [get_ports result_ready]
set_input_delay -clock clk -min 0.7292 [get_ports result_ready]
set_input_delay -clock clk -max 5.3292 [get_ports frame_start]
set_input_delay -clock clk -min 0.7292 [get_ports frame_start]
set_output_delay -clock clk -max 3.8708 [get_ports frame_done]
set_output_delay -clock clk -min -0.7292 [get_ports frame_done]
set_input_delay -clock ring_clk -max 22.2234 [get_ports {ring_rst_n ring_shift ring_update ring_in}]
set_input_delay -clock ring_clk -min 0.2234 [get_ports {ring_rst_n ring_shift ring_update ring_in}]
set_output_delay -clock ring_clk -max 21.7766 [get_ports ring_out]
set_output_delay -clock ring_clk -min -0.2234 [get_ports ring_out]

# Test port budgets (constraints/test.sdc)
set_input_delay -clock clk -max 2.4292 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min 0.7292 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -max 0.9708 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min -0.7292 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock ring_clk -max 10.2234 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -min 0.2234 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -max 9.7766 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -min -0.2234 [get_ports {scan_out[7]}]
set_input_delay -clock clk -max 2.4292 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min 0.7292 [get_ports {scan_en test_mode}]

# Clock-domain crossings (constraints/crossings.sdc)
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {u_config_receiver.u_config_request_sync.sync_stage1* u_config_receiver.u_status_request_sync.sync_stage1* u_config_receiver.received_config*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_config_receiver.u_config_request_sync.sync_stage1* u_config_receiver.u_status_request_sync.sync_stage1* u_config_receiver.received_config*}]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_config_ring.u_config_acknowledge_sync.sync_stage1* u_config_ring.u_config_wanted_sync.sync_stage1* u_config_ring.u_status_acknowledge_sync.sync_stage1* u_config_ring.status_copy*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_config_ring.u_config_acknowledge_sync.sync_stage1* u_config_ring.u_config_wanted_sync.sync_stage1* u_config_ring.u_status_acknowledge_sync.sync_stage1* u_config_ring.status_copy*}]

# Propagated clocks
set_propagated_clock [all_clocks]
