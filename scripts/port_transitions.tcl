# Input transitions at the ports

read_db $::env(LAYOUT)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

# Time the routed layout with the functional constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
file delete $::env(OUT).spef

# Report each input's edge as the neighbour's driver gives it
set out [open $::env(OUT) w]
puts $out "# port slew_min_ns slew_max_ns"
set count 0
foreach pin [all_inputs] {
    set port [get_full_name $pin]
    set slews {}
    foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
        lappend slews [get_property $pin $property]
    }
    puts $out [format "%s %.4f %.4f" $port [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
    incr count
}
close $out
puts "port_transitions: $::env(CORNER) $count inputs written to $::env(OUT)"
