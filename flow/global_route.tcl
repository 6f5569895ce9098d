# Global route

source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $route_layers

# Guard the memories' pins with diodes
# The memories' abstracts carry no antenna values, so the router's antenna check sees neither the gates behind
# their inputs nor the long wires from their outputs. A diode goes beside each memory input that a cell drives
# and beside each gate that a memory output drives.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
proc place_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master "memory_diode_$::diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $diode setPlacementStatus PLACED
    incr ::diode_count
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        if {[$iterm isInputSignal]} {
            set driver_name ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver_name [[[$other getInst] getMaster] getName]
                }
            }
            if {$driver_name eq "" || [string match sg13g2_tie* $driver_name]} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yCenter]} {
                set y [expr {[$macro_box yMin] / double($dbu) - $macro_halo - 4.0}]
            } else {
                set y [expr {[$macro_box yMax] / double($dbu) + $macro_halo + 1.0}]
            }
            place_diode $net [expr {[$pin_box xCenter] / double($dbu)}] $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                set load_box [[$load getInst] getBBox]
                place_diode $net [expr {[$load_box xMax] / double($dbu)}] [expr {[$load_box yMin] / double($dbu)}]
            }
        }
    }
}
puts "groute: placed $diode_count diodes at the memories' pins"
global_connect
detailed_placement
check_placement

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
