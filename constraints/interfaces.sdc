# Functional port budgets by interface

# Feature stream from the filterbank
set feature_in [get_ports {feature_valid feature_data[*]}]
set_input_delay {*}$core_edge -max 3.4 $feature_in
set_input_delay {*}$core_edge -min 0.0 $feature_in
set_output_delay {*}$core_edge -max 3.4 [get_ports feature_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports feature_ready]

# Weight load from the boot DMA
set weight_in [get_ports {weight_valid weight_first weight_data[*]}]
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
