# Clock-domain crossings

# Ring to core
# The ring's request levels enter two-stage synchronizers, and its configuration word is held steady while
# the request is high, so each path only has to arrive within one clk period. The clocks are unrelated, so
# no hold check applies.
set ring_to_core [get_cells {
    u_config_receiver.u_config_request_sync.sync_stage1*
    u_config_receiver.u_status_request_sync.sync_stage1*
    u_config_receiver.received_config*
}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Core to ring
# The core's acknowledge and request levels enter the ring's synchronizers, and the status word is held
# steady while the acknowledge is high. The same bound of one clk period applies.
set core_to_ring [get_cells {
    u_config_ring.u_config_acknowledge_sync.sync_stage1*
    u_config_ring.u_config_wanted_sync.sync_stage1*
    u_config_ring.u_status_acknowledge_sync.sync_stage1*
    u_config_ring.status_copy*
}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
