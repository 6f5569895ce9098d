# Routed repair

source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $route_layers
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Time the routed layout as extracted
extract_for_timing $::env(RCX_RULES)
report_stage eco_before

# Repair limits, setup and hold on the extracted wires
# Fillers go first so that new and resized cells find room, and come back before the router runs.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
global_connect
save_stage 6_1_eco

extract_for_timing $::env(RCX_RULES)
report_stage eco
