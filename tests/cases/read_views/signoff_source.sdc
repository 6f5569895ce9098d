# illiniza_a, func mode, slow corner, through the sign-off command's procedures
# The port delays still count from the reference register that at_mean_arrival picks, so the file reads
# the sign-off command's SDC procedures and cannot be read alone.

# Clocks
create_clock -name clk -period 8.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Feature stream from the filterbank
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.4 [get_ports {feature_valid feature_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {feature_valid feature_data[*]}]

# Propagated clocks
set_propagated_clock [all_clocks]
