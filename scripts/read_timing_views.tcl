# Hand-off timing view of one corner

proc fail {message} {
    puts "FAIL read-views: $message"
    exit 1
}

# Check the inputs
foreach variable {TOP CORNER BLOCK_LIB CELL_LIB LIMITS WORK_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach variable {BLOCK_LIB CELL_LIB LIMITS} {
    if {![file readable $::env($variable)]} {
        fail "$::env($variable) ($variable) is missing"
    }
}
set top $::env(TOP)
set corner $::env(CORNER)
set view [file rootname [file tail $::env(BLOCK_LIB)]]
set revision [regsub "_$corner\$" $view ""]
set label "$revision $corner"
puts "read_timing_views: reading $::env(BLOCK_LIB)"

# Read the budgets of the functional mode
# The limits are TOML, and only their flat tables of strings and numbers are needed here.
set clocks {}
set budgets {}
set boundary {}
proc take_table {table fields} {
    global clocks budgets boundary
    set names [regexp -all -inline {"[^"]*"} [expr {[dict exists $fields name] ? [dict get $fields name] : ""}]]
    set names [lmap name $names {string trim $name \"}]
    set modes [expr {[dict exists $fields modes] ? [dict get $fields modes] : ""}]
    if {$table eq "timing.port" && $names eq "*"} {
        set boundary $fields
        return
    }
    if {![string match {*"func"*} $modes]} return
    if {$table eq "timing.clock"} {
        dict set clocks [lindex $names 0] [dict get $fields period_ns]
    } elseif {$table eq "timing.port"} {
        set input [expr {[dict exists $fields input_ns] ? [regexp -all -inline {[-\d.]+} [dict get $fields input_ns]] : ""}]
        set output [expr {[dict exists $fields output_ns] ? [regexp -all -inline {[-\d.]+} [dict get $fields output_ns]] : ""}]
        lappend budgets [list $names $input $output]
    }
}
set file [open $::env(LIMITS)]
set table ""
set fields {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*\[\[?([^\]]+)\]} $line -> next]} {
        take_table $table $fields
        set table $next
        set fields {}
    } elseif {[regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set fields $key $value
    }
}
take_table $table $fields
close $file
if {![dict size $clocks] || ![llength $budgets]} {
    fail "$::env(LIMITS) has no functional clocks or port budgets"
}

# Read the cell library and the view
read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
set library ""
foreach lib [get_libs *] {
    if {[get_lib_cells -quiet [get_name $lib]/$top] ne ""} {
        set library [get_name $lib]
    }
}
if {$library eq ""} {
    fail "$::env(BLOCK_LIB) has no cell $top"
}

# List the view's pins
set pins {}
foreach lib_pin [get_lib_pins $library/$top/*] {
    dict set pins [get_name $lib_pin] [list [get_property $lib_pin direction] [get_property $lib_pin capacitance]]
}

# Compare the pins with the netlist's ports
if {[info exists ::env(PORTS)] && $::env(PORTS) ne ""} {
    if {![file readable $::env(PORTS)]} {
        fail "the port list $::env(PORTS) of the layout reading is missing"
    }
    set file [open $::env(PORTS)]
    set differences {}
    set expected {}
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line name direction
        dict set expected $name 1
        if {![dict exists $pins $name]} {
            lappend differences "$name only in the netlist"
        } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
            lappend differences "$name is $direction in the netlist, [lindex [dict get $pins $name] 0] in the view"
        }
    }
    close $file
    foreach name [dict keys $pins] {
        if {![dict exists $expected $name]} {
            lappend differences "$name only in the view"
        }
    }
    if {[llength $differences]} {
        fail "the view and the netlist differ in [llength $differences] pins: [join [lrange $differences 0 7] {; }]"
    }
    puts "read-views: $label: the view's [dict size $pins] pins match the netlist's ports"
}

# Write a top that holds the block
# Bus bits of the view are grouped into buses, so the top connects whole buses.
set buses {}
dict for {name entry} $pins {
    set direction [lindex $entry 0]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        if {[dict exists $buses $bus]} {
            lassign [dict get $buses $bus] direction low high
            dict set buses $bus [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
        } else {
            dict set buses $bus [list $direction $bit $bit]
        }
    } else {
        dict set buses $name [list $direction]
    }
}
set wrapper ${top}_view
set verilog [file join $::env(WORK_DIR) ${view}_top.v]
set out [open $verilog w]
puts $out "module $wrapper ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
    lassign $entry direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    puts $out "  $direction $range$name;"
}
puts $out "  $top block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $verilog
link_design $wrapper

# Find each pin's clock from its arcs
set clock_of {}
set no_arcs {}
dict for {name entry} $pins {
    if {[dict exists $clocks $name]} continue
    foreach clock [dict keys $clocks] {
        if {![dict exists $pins $clock]} {
            fail "the view has no pin $clock for the clock $clock"
        }
        if {[llength [get_timing_edges -from [get_pins block/$clock] -to [get_pins block/$name]]]} {
            dict lappend clock_of $name $clock
        }
    }
    if {![dict exists $clock_of $name]} {
        lappend no_arcs $name
    }
}

# Read the tree latency from the view
# The view's arcs count from the clock pin and the budgets from the mean arrival at the registers, so
# every budget moves by the tree latency. The view gives only its least and greatest latency, and the
# mean is taken halfway between them.
foreach clock [dict keys $clocks] {
    create_clock -name $clock -period [dict get $clocks $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set latency {}
set latency_text {}
foreach clock [dict keys $clocks] {
    sta::with_output_to_variable report {report_clock_latency -include_internal_latency -clock $clock -digits 4}
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $report -> early late]} {
        fail "the view gives no clock tree latency for $clock"
    }
    set mean [expr {($early + $late) / 2}]
    dict set latency $clock [list $early $late $mean]
    lappend latency_text [format "%s %.3f to %.3f, mean taken as %.3f" $clock $early $late $mean]
}
puts "read-views: $label: tree latency in ns, [join $latency_text {; }]"

# Read the tightest minimum period
sta::with_output_to_variable report {report_check_types -min_period -verbose}
foreach {match pin period} [regexp -all -inline {Pin: block/(\S+)\n.*?\n\s*-?([\d.]+)\s+min period} $report] {
    puts [format "  %s minimum period in the view %.3f ns of %.3f ns" $pin $period \
        [dict get $clocks $pin]]
}

# Drive and load the ports as the budgets assume
set driver [expr {[dict exists $boundary driver] ? [string trim [dict get $boundary driver] \"] : ""}]
set load [expr {[dict exists $boundary load_ff] ? [dict get $boundary load_ff] / 1000.0 : 0.0}]
set data_inputs {}
foreach port [all_inputs] {
    if {![dict exists $clocks [get_name $port]]} {
        lappend data_inputs $port
    }
}
if {$driver ne ""} {
    if {[get_lib_cells -quiet */$driver] eq ""} {
        fail "$::env(CELL_LIB) has no $driver for the port drive"
    }
    set_driving_cell -lib_cell $driver $data_inputs
}
set_load $load [all_outputs]

# Set the budgets as port delays from the clock pin
set groups {}
dict for {name entry} $pins {
    set direction [lindex $entry 0]
    foreach budget $budgets {
        lassign $budget patterns input output
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} continue
        if {![dict exists $clock_of $name]} {
            fail "$name has no arcs to compare with its budget"
        }
        set clock [lindex [dict get $clock_of $name] 0]
        set mean [lindex [dict get $latency $clock] 2]
        if {$direction eq "input"} {
            lassign $input low high
            set_input_delay -clock $clock -max [expr {$mean + $high}] [get_ports $name]
            set_input_delay -clock $clock -min [expr {$mean + $low}] [get_ports $name]
        } else {
            lassign $output low high
            set_output_delay -clock $clock -max [expr {$high - $mean}] [get_ports $name]
            set_output_delay -clock $clock -min [expr {$low - $mean}] [get_ports $name]
        }
        dict lappend groups $patterns $name
        break
    }
}

# Time every port end
# The clocks are propagated, so that the view's own tree latency stays in its arcs.
set ends {}
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set name [regsub {^block/} [get_full_name [[$path_end path] pin]] ""]
        dict set ends $name $side [list [expr {[$path_end margin] * 1e9}] [expr {[$path_end data_arrival_time] * 1e9}] \
            [expr {[$path_end slack] * 1e9}]]
    }
}

# Print the pins and their arcs
puts "Pins of $top and their arcs in ns, at the budgets' drive and load"
puts [format "  %-17s %-6s %7s  %-8s  %8s %8s  %8s %8s" pin dir cap_fF clock setup hold c2o_max c2o_min]
dict for {name entry} $pins {
    lassign $entry direction capacitance
    set clock [expr {[dict exists $clock_of $name] ? [join [dict get $clock_of $name] ,] : "-"}]
    set values {- - - -}
    if {[dict exists $ends $name]} {
        foreach side {max min} column {0 1} {
            if {![dict exists $ends $name $side]} continue
            lassign [dict get $ends $name $side] margin arrival
            if {$direction eq "input"} {
                lset values $column [format %.3f $margin]
            } else {
                lset values [expr {$column + 2}] [format %.3f $arrival]
            }
        }
    }
    puts [format "  %-17s %-6s %7.2f  %-8s  %8s %8s  %8s %8s" $name $direction [expr {$capacitance * 1000}] $clock {*}$values]
}
if {[llength $no_arcs]} {
    puts "read-views: $label: pins without arcs: [join $no_arcs {, }]"
}

# Compare each group with its budget
puts "Margins in ns. Each input has the mean tree latency plus its budget as input delay and each output its budget\
less that latency as output delay, so a slack is the budget's margin over the view's arcs. Setup takes the max\
arcs and hold the min arcs, with no derate or clock uncertainty added."
puts [format "read-views: %s: %-12s %-8s %5s  %9s %9s  %9s %9s" $label group clock pins in_setup in_hold out_setup out_hold]
set missing {}
foreach budget $budgets {
    set patterns [lindex $budget 0]
    if {![dict exists $groups $patterns]} continue
    set names [dict get $groups $patterns]
    set worst {}
    set clock_names {}
    foreach name $names {
        set direction [lindex [dict get $pins $name] 0]
        lappend clock_names [lindex [dict get $clock_of $name] 0]
        foreach side {max min} check {setup hold} {
            if {![dict exists $ends $name $side]} {
                lappend missing "$name $check"
                continue
            }
            set key [expr {$direction eq "input" ? "in" : "out"}]_$check
            set slack [lindex [dict get $ends $name $side] 2]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $name]
            }
        }
    }
    set group_name [lindex $patterns 0]
    if {[llength $patterns] > 1} {
        set prefix [lindex $patterns 0]
        foreach pattern $patterns {
            while {![string match "$prefix*" $pattern]} {
                set prefix [string range $prefix 0 end-1]
            }
        }
        set group_name "$prefix*"
    }
    set columns {}
    foreach key {in_setup in_hold out_setup out_hold} {
        if {[dict exists $worst $key]} {
            lappend columns [format %.3f [lindex [dict get $worst $key] 0]]
        } else {
            lappend columns -
        }
    }
    puts [format "read-views: %s: %-12s %-8s %5d  %9s %9s  %9s %9s" $label $group_name \
        [join [lsort -unique $clock_names] ,] [llength $names] {*}$columns]
    foreach key {in_setup in_hold out_setup out_hold} {
        if {[dict exists $worst $key]} {
            puts [format "  %-12s %-9s %8.3f at %s" $group_name $key {*}[dict get $worst $key]]
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] budget checks have no path in the view, first [lindex $missing 0]"
}
puts "read_timing_views: read the $corner view of $revision"
