# Port drive, load and reference clocks

# Neighbour drive and load
# The hand-off timing views are written without the driver, because the chip's own timing puts its real
# driver in front of every arc of a view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Core reset
# rst_n is asynchronous to clk. Its path to the synchronizer's first stage, and in test mode to every
# register's synchronous reset, is bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
