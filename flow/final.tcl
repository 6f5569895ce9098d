# Final views

source flow/open.tcl

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage final
write_verilog $::env(BUILD_DIR)/final.v

# Count the cells and the utilization of the L-shaped core
source $::env(OUTLINE)
set west_edge [expr {$::env(REVISION) eq "a" ? 0.0 : $strip}]
set core_area [expr {($outline_width - $west_edge - 2 * $core_margin_x) * ($outline_height - 2 * $core_margin_y) \
    - ($outline_width - $corner_x) * ($outline_height - $corner_y)}]
set cells 0
set cells_area 0.0
set fills 0
set macros_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macros_area [expr {$macros_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        incr fills
    } else {
        incr cells
        set cells_area [expr {$cells_area + $area}]
    }
}
puts [format "flow: final has %d standard cells of %.0f um2 and %d fill cells, utilization %.1f%% of the %.0f um2 core" \
    $cells $cells_area $fills [expr {100.0 * ($cells_area + $macros_area) / $core_area}] $core_area]

# Write the parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
puts "flow: wrote $::env(BUILD_DIR)/final.v and final.spef"

# Time the final layout
extract_for_timing $::env(RCX_RULES)
source flow/report.tcl
report_stage final

# Report the spread of register clock arrivals around each clock's mean
foreach corner {slow fast} {
    array unset arrivals
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || ![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            lappend arrivals($clock) [expr {($early + $late) / 2.0}]
        }
    }
    foreach clock [lsort [array names arrivals]] {
        set values $arrivals($clock)
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
        puts [format "flow: final %s corner, %d registers of %s at a mean of %.3f ns, all within %.3f ns of it" \
            $corner [llength $values] $clock $mean $spread]
    }
}
