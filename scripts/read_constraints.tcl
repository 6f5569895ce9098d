# Hand-off constraints of one mode and corner

proc fail {message} {
    puts "FAIL read-views: $message"
    exit 1
}

# Check the inputs
foreach variable {TOP CORNER MODE CONSTRAINTS TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB MACRO_LIBS NETLIST SPEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach variable {CONSTRAINTS TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB MACRO_LIBS NETLIST SPEF} {
    foreach path $::env($variable) {
        if {![file readable $path]} {
            fail "$path ($variable) is missing"
        }
    }
}
set view [file rootname [file tail $::env(NETLIST)]]
set label "$view $::env(CORNER) $::env(MODE)"
puts "read_constraints: reading [file tail $::env(CONSTRAINTS)] on the netlist of $view at the $::env(CORNER) corner"

# Read the corner's libraries and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
if {[catch {link_design $::env(TOP)} message]} {
    fail "$::env(NETLIST) does not link: $message"
}

# Read the constraints alone
# Every source and nested read_sdc is refused, so a file that reads the sign-off command's SDC procedures
# or any other file fails here, even on a machine where they are installed.
rename source ::outside_source
proc source {args} {
    error "source $args: the file reads another file"
}
rename read_sdc ::constraints_read_sdc
proc read_sdc {args} {
    error "read_sdc $args: the file reads another file"
}
set text ""
if {[catch {sta::with_output_to_variable text [list ::constraints_read_sdc $::env(CONSTRAINTS)]} message]} {
    puts $text
    fail "$label: [file tail $::env(CONSTRAINTS)] cannot be read alone: $message"
}
set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $text]
if {[llength $warnings]} {
    puts [join $warnings "\n"]
    fail "$label: [file tail $::env(CONSTRAINTS)] warns [llength $warnings] times, first: [lindex $warnings 0]"
}
rename read_sdc ""
rename ::constraints_read_sdc read_sdc
rename source ""
rename ::outside_source source
puts "read-views: $label: [file tail $::env(CONSTRAINTS)] read alone, without warnings"

# Annotate the wires
read_spef $::env(SPEF)

# Find the worst path of a side
# The result is {slack_ns endpoint}, or empty where no path is constrained.
proc worst {side args} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [[$path_end path] pin]]]
        }
    }
    return $found
}

# Time every path and every port
set sta_recovery_removal_checks_enabled 1
set results {}
dict set results setup [worst max]
dict set results hold [worst min]
set untimed {}
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach port $ports {
        foreach side {max min} check {setup hold} {
            set found [worst $side $option $port]
            if {![llength $found]} {
                dict lappend untimed "$direction $check" [get_full_name $port]
                continue
            }
            set key "$direction $check"
            if {![dict exists $results $key] || [lindex $found 0] < [lindex [dict get $results $key] 0]} {
                dict set results $key [list [lindex $found 0] "[get_full_name $port] to [lindex $found 1]"]
            }
        }
    }
}

# Report the slacks
foreach key {setup hold "input setup" "input hold" "output setup" "output hold"} {
    if {![dict exists $results $key] || ![llength [dict get $results $key]]} {
        fail "$label: no path is constrained for $key"
    }
}
puts [format "read-views: %s: setup %+.3f ns, hold %+.3f ns; ports: input setup %+.3f, input hold %+.3f,\
output setup %+.3f, output hold %+.3f ns" $label {*}[lmap key {setup hold "input setup" "input hold" "output setup" \
    "output hold"} {lindex [dict get $results $key] 0}]]
if {[dict size $untimed]} {
    puts "read-views: $label: ports without a path, [join [lmap {key names} $untimed {string cat "$key: " [join $names {, }]}] {; }]"
}

set negative 0
dict for {key found} $results {
    lassign $found slack where
    puts [format "  %-13s %+8.3f ns at %s" $key $slack $where]
    if {$slack < 0} {
        puts [format "FAIL read-views: %s: %s slack %.3f ns at %s" $label $key $slack $where]
        incr negative
    }
}
if {$negative} {
    fail "$label: $negative checks have negative slack"
}
puts "read_constraints: timed $label"
