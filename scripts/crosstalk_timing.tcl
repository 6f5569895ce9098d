# Slack, clock arrivals and switching windows for the crosstalk bound

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Read the parasitics ahead of the constraints, whose port budgets count from the mean clock arrival
# In a bounded run the late file serves every late arrival (setup's launch and data, hold's capture clock)
# and the early file every early one.
if {[info exists ::env(SPEF_LATE)]} {
    read_spef -max $::env(SPEF_LATE)
    read_spef -min $::env(SPEF_EARLY)
    set parasitics "[file tail $::env(SPEF_LATE)] and [file tail $::env(SPEF_EARLY)]"
} else {
    read_spef $::env(SPEF)
    set parasitics [file tail $::env(SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Time on-chip variation with the common clock path's pessimism removed, as the sign-off does
set_operating_conditions -analysis_type on_chip_variation
sta::set_crpr_enabled 1
if {![sta::crpr_enabled]} {
    puts "crosstalk_timing: the timer's common path pessimism removal is off"
    exit 1
}

set out [open $::env(OUT) w]
puts $out "# kind name values (ns)"
puts $out "crpr - [sta::crpr_enabled] [sta::operating_condition_analysis_type]"
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] [get_property $clock period]"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $out "setup - $setup"
puts $out "hold - $hold"
puts [format "crosstalk_timing: %s %s on %s: setup %.3f ns, hold %.3f ns" $::env(CORNER) $::env(MODE) $parasitics $setup $hold]

# Record the state gate's enable, at the pin and through the ECO's branch
set gate [get_pins u_state_unit.u_clock_gate.u_cell/GATE]
foreach {kind through} {eco_end {} eco_branch eco_memory_enable_buffered} {
    set options [expr {$through eq "" ? {} : [list -through [get_nets $through]]}]
    foreach end [find_timing_paths {*}$options -to $gate -path_delay max] {
        puts $out "$kind - [expr {[$end slack] * 1e9}]"
        foreach pin [[$end path] pins] {
            if {[$pin net] ne "NULL"} {
                puts $out "${kind}_pin [get_full_name $pin] [get_full_name [$pin net]]"
            }
        }
    }
}

# List the worst failing paths with the nets they cross
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
        set nets {}
        foreach pin [[$end path] pins] {
            set net [$pin net]
            if {$net ne "NULL" && [get_full_name $net] ni $nets} {
                lappend nets [get_full_name $net]
            }
        }
        puts $out "miss_$side [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] [join $nets]"
    }
}

# Find the switching window of every net at its driver, for each clock and edge
# Arrivals are absolute, so a falling clock edge counts from half a period.
if {[info exists ::env(WINDOWS)]} {
    set drivers {}
    foreach instance [sta::network_leaf_instances] {
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_driver]} {
                lappend drivers $pin
            }
        }
        $pins finish
    }
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend drivers $pin
        }
    }
    $pins finish

    set windows 0
    foreach pin $drivers {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set name [get_full_name $net]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            puts $out "constant $name"
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            array unset earliest
            array unset latest
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} continue
                    set key "$clock $mark"
                    set arrival [expr {[$path arrival] * 1e9}]
                    if {$side eq "min" && (![info exists earliest($key)] || $arrival < $earliest($key))} {
                        set earliest($key) $arrival
                    }
                    if {$side eq "max" && (![info exists latest($key)] || $arrival > $latest($key))} {
                        set latest($key) $arrival
                    }
                }
                $paths finish
            }
            set slew [expr {[$vertex slew $edge max] * 1e9}]
            foreach key [array names latest] {
                if {![info exists earliest($key)]} continue
                puts $out "window $name [lindex $key 0] $edge $earliest($key) $latest($key) $slew"
                incr windows
            }
        }
    }

    # Find the clock nets from each clock port through buffers, inverters and clock gates
    set todo {}
    foreach port {clk ring_clk} {
        lappend todo [[$block findBTerm $port] getNet]
    }
    set clock_nets {}
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] 1
        set slew 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName /]]
            if {$pin ne ""} {
                foreach edge {rise fall} {
                    set slew [expr {max($slew, [[lindex [$pin vertices] 0] slew $edge max] * 1e9)}]
                }
            }
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || ([regexp {^sg13g2_s?lgcp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
        puts $out "clock_net [$net getName] $slew"
    }
    puts "crosstalk_timing: $windows switching windows on [llength $drivers] drivers, [dict size $clock_nets] clock nets"
}

# Record every register clock pin, late and early, without the derates
# The derates would put the late and early arrivals 10 % apart on every pin and swamp the spread.
unset_timing_derate
set tree_pins {}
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
    puts $out "register $kind [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"

    # Record the clock path of each clk register, for the common path of each pair
    if {$kind ne "clk"} continue
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) clk \^} [$path tag]]} continue
        set points {}
        foreach point [lreverse [$path pins]] {
            set name [get_full_name $point]
            lappend points $name
            if {![dict exists $tree_pins $name]} {
                dict set tree_pins $name "[get_property $point arrival_max_rise] [get_property $point arrival_min_rise]"
            }
        }
        puts $out "clock_path [join $points]"
        break
    }
    $paths finish
}
dict for {name arrivals} $tree_pins {
    puts $out "tree_pin $name $arrivals"
}
close $out
