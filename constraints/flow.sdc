# Layout constraints

# Layout times the functional clocks with test_mode and scan_en left free. Both ports then get a port
# buffer and a buffer tree, and shift paths are timed and repaired too. The sign-off modes func and shift
# hold the two ports by case analysis.
set clk_period 8.5
set ring_period 50.0
source constraints/clocks.sdc
source constraints/boundary.sdc
source constraints/interfaces.sdc
source constraints/test.sdc
source constraints/crossings.sdc

# Bound the test controls
# They reach registers of both clocks, so each path gets one clk period rather than a
# relation between the two clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
