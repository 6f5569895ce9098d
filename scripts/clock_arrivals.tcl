# Clock arrivals of a built tree at one corner

if {[string match *.def $::env(LAYOUT)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(LAYOUT)
} else {
    read_db $::env(LAYOUT)
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

# Time the built tree
# The flag makes the SDC's port budgets count from the propagated mean arrival, as after the tree in the flow.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Annotate the wires
# Extraction needs every connected net routed, since an unrouted net would be timed as if it had no wire.
set block [ord::get_db_block]
if {$::env(PARASITICS) eq "extracted"} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        puts "clock_arrivals: [llength $unrouted] connected nets have no routed wire, first [lindex $unrouted 0]"
        exit 1
    }
    # Scale the nominal extraction to the corner, as the sign-off reads it
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal_spef $::env(OUT).nominal.spef
    set corner_spef $::env(OUT).spef
    write_spef $nominal_spef
    puts [exec python3 scripts/scale_spef.py $nominal_spef $::env(CAPACITANCE_SCALE) --output $corner_spef]
    read_spef $corner_spef
    file delete $nominal_spef $corner_spef
    set parasitics "extracted from the routed wires with [file tail $::env(RCX_RULES)], capacitance times $::env(CAPACITANCE_SCALE)"
} elseif {$::env(PARASITICS) eq "placement"} {
    source $::env(RC_TCL)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    puts "clock_arrivals: unknown parasitics $::env(PARASITICS)"
    exit 1
}
puts "clock_arrivals: $::env(CORNER) parasitics $parasitics"

set out [open $::env(OUT) w]
puts $out "# parasitics $parasitics"
puts $out "# kind clock name arrival_ns leaf_driver"

# Record the registers' clock pins
# Clock gates are not registers here, and memories are listed apart.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13* [get_property $inst ref_name]]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set driver_name [expr {[llength $driver] == 1 ? [get_full_name [get_cells -of_objects $driver]] : "port"}]
        puts $out "register $clock_name [get_full_name $pin] [get_property $pin arrival_max_rise] $driver_name"
        incr count
    }
    puts "clock_arrivals: $::env(CORNER) $clock_name $count register clock pins"
}

# Record the clock gates apart, with the mean arrival of the registers below each
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    set name [get_full_name $gate]
    set below {}
    foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
        if {[get_property $pin is_register_clock] && ![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend below [get_property $pin arrival_max_rise]
        }
    }
    set below_mean [expr {[llength $below] ? [tcl::mathop::+ {*}$below] / [llength $below] : "none"}]
    puts $out "gate clk $name [get_property [get_pins $name/CLK] arrival_max_rise] [llength $below] $below_mean"
}

# Record each memory with its launch and capture registers
proc register_clock_arrivals {cells} {
    set arrivals {}
    foreach cell $cells {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin] == 1} {
            lappend arrivals [get_property $clock_pin arrival_max_rise]
        }
    }
    return $arrivals
}

foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    set name [get_full_name $memory]
    set inputs [get_pins -quiet [list $name/A_ADDR* $name/A_DIN* $name/A_BM* $name/A_MEN $name/A_WEN $name/A_REN]]
    set launch [register_clock_arrivals [get_fanin -to $inputs -startpoints_only -only_cells]]
    set capture [register_clock_arrivals [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells]]
    puts $out "memory clk $name [get_property [get_pins $name/A_CLK] arrival_max_rise]"
    foreach arrival $launch {
        puts $out "launch clk $name $arrival"
    }
    foreach arrival $capture {
        puts $out "capture clk $name $arrival"
    }
    puts "clock_arrivals: $::env(CORNER) $name [llength $launch] launch and [llength $capture] capture registers"
}
close $out
