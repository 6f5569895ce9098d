# Detailed route

source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $route_layers
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Fill the rows first, since fill placed before routing stays clean
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
global_connect
save_stage 5_1_route

# Time the extracted layout
extract_for_timing $::env(RCX_RULES)
report_stage route
