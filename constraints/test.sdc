# Test port budgets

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
