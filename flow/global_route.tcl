# Global route

source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $route_layers

# Leave room on the lower layers for the detailed router
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $route_congestion_rounds -verbose
estimate_parasitics -global_routing
report_stage groute_before_repair

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Repair antennas with diodes
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
estimate_parasitics -global_routing
report_stage groute
save_stage 4_1_groute
