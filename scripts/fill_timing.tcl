# Slack and clock arrivals of a layout on given parasitics

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)

# Read the parasitics ahead of the constraints, whose port budgets count from the mean clock arrival
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "# kind name value_ns"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $out "setup - $setup"
puts $out "hold - $hold"
puts [format "fill_timing: %s %s on %s: setup %.3f ns, hold %.3f ns" $::env(CORNER) $::env(MODE) [file tail $::env(SPEF)] $setup $hold]

# Record every register clock pin, memories and clock gates included
# A spare register's clock pin is tied, so it has no clock and no arrival.
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13* $cell]} {
        set kind memory
    } elseif {[string match sg13g2_sdf* $cell]} {
        set kind [get_name [lindex $clocks 0]]
    } else {
        set kind other
    }
    puts $out "$kind [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $out
