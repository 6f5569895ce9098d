# State unit gate ECO: routing in the scratch layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
source $::env(LAYOUT_SETUP)

# Count the nets left to the router
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
puts "eco_route: [llength $open_nets] nets to route: $open_nets"

# Route on the ECO's layers only
# Every other layer keeps release 1.2's mask, so the router may draw on these alone.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_route_drc.rpt -verbose 1

write_def $::env(BUILD_DIR)/scratch_routed.def
puts "eco_route: wrote $::env(BUILD_DIR)/scratch_routed.def"
