# Functional mode

set clk_period 8.5
set ring_period 50.0
source constraints/clocks.sdc

# Hold the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/interfaces.sdc
source constraints/test.sdc
source constraints/crossings.sdc
