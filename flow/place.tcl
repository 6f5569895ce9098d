# Placement

source flow/open.tcl

set_routing_layers -signal $route_layers
set_dont_touch [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]

# Place globally with the chains, driven by timing
global_placement -timing_driven -density $place_density
save_stage 2_4_global
source flow/spares.tcl

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
save_stage 2_4_repair

# Legalize
detailed_placement
improve_placement
check_placement
save_stage 2_4_detail

# Report placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area

# Report the scan enable tree
set scan_enable_loads 0
set scan_enable_fanout 0
set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $scan_enable_nets] > 0} {
    set net [lindex $scan_enable_nets 0]
    set scan_enable_nets [lrange $scan_enable_nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master_name]} {
            lappend scan_enable_nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master_name]} {
            lappend scan_enable_nets [[$inst findITerm Y] getNet]
        } else {
            incr scan_enable_loads
        }
    }
    set scan_enable_fanout [expr {max($scan_enable_fanout, $fanout)}]
}
puts "place: scan_en reaches $scan_enable_loads pins, largest fanout of its tree $scan_enable_fanout"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -sort_by_slack -group_path_count 1 -digits 3
