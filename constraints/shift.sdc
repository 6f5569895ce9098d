# Scan shift mode

# Both clocks shift at 25 MHz.
set clk_period 40.0
set ring_period 40.0
source constraints/clocks.sdc

# Hold the test controls on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional ports keep their budgets on the slower clocks.
source constraints/boundary.sdc
source constraints/interfaces.sdc
source constraints/test.sdc
source constraints/crossings.sdc
