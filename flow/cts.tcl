# Clock tree

source flow/open.tcl

set_routing_layers -signal $route_layers
set_dont_touch [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
estimate_parasitics -placement

# Move each clock gate that lies far from its registers to their centre
# Placement puts a gate beside the logic of its enable, and the tree below a far gate then starts with one
# long wire that no later trim can shorten. One lane's gate in B sat 1,100 um from its registers.
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set x_total 0.0
    set y_total 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set x_total [expr {$x_total + $x}]
        set y_total [expr {$y_total + $y}]
        incr loads
    }
    if {$loads == 0} continue
    set x_centre [expr {round($x_total / $loads)}]
    set y_centre [expr {round($y_total / $loads)}]
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x_centre - $x, $y_centre - $y) / $dbu}]
    if {$distance <= $cts_gate_reach} continue
    $inst setLocation $x_centre $y_centre
    incr moved_gates
    puts [format "cts: moved gate %s %.0f um to the centre of its %d loads" [$inst getName] $distance $loads]
}
if {$moved_gates > 0} {
    detailed_placement
    check_placement
    estimate_parasitics -placement
}

# Build the trees of clk and ring_clk
# A leaf drives at most eight sinks, the fanout limit of the kit's Liberty, which binds clock nets too.
# A distance between buffers of 160 um gave 41 levels and 3.5 ns of latency, so the builder spaces them itself.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$::env(CTS_OPTIONS)

# Buffer a clock that got no tree
foreach clock_port {clk ring_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    if {[llength [$net getITerms]] > 1} {
        puts "cts: $clock_port drives [llength [$net getITerms]] pins with no tree, buffering it"
        insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] -buffer_name ${clock_port}_root
    }
}
estimate_parasitics -placement
save_stage 3_1_tree

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin_name {corner slow}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin_name]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $pin_name in the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

# Registers wired straight to a memory's pins
proc memory_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [string match *CLK [[$iterm getMTerm] getName]]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[string match sg13g2_sdf* [[$other_inst getMaster] getName]]} {
                lappend registers [$other_inst getName]
            }
        }
    }
    lsort -unique $registers
}

# Clock each memory ahead of its registers
# The tree builder balances the memories with the registers. Each memory is moved up its own branch to the
# net whose arrival lies about macro_clock_lead before its registers' mean, through one buffer placed by its
# clock pin. The lead gives the read path its slack and the memory's input hold its margin.
set lead_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set old_leaf_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [$inst findITerm A_CLK]
    set registers [memory_registers $inst]
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [clock_arrival "$register/CLK"]}]
    }
    set register_mean [expr {$total / [llength $registers]}]
    set target [expr {$register_mean - $macro_clock_lead}]

    # Walk up the branch from the memory's own leaf
    set branch {}
    set net [$clock_pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
        set input_net [[$driver_inst findITerm A] getNet]
        lappend branch $input_net [clock_arrival "[$driver_inst getName]/A"]
        set net $input_net
    }

    if {[llength $branch] == 0} {
        error "cts: $name hangs on no buffered branch"
    }

    # Place the lead buffer by the clock pin
    set pin_box [$clock_pin getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
    if {[$pin_box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yCenter]} {
        set pin_y [expr {[$macro_box yMin] / double($dbu) - $macro_halo - 2.0}]
    } else {
        set pin_y [expr {[$macro_box yMax] / double($dbu) + $macro_halo + 2.0}]
    }
    set safe_name [string map {. _ \\ {} [ _ ] _} $name]
    # Name the buffer and its net apart, because a netlist reader rejects a cell named like a wire
    set lead [odb::dbInst_create $block $lead_buffer_master "${safe_name}_clock_lead_buffer"]
    set lead_net [odb::dbNet_create $block "${safe_name}_clock_lead"]
    $lead_net setSigType CLOCK
    set leaf_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $lead_net
    [$lead findITerm X] connect $lead_net
    $lead setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $lead setPlacementStatus PLACED
    set lead_input [$lead findITerm A]

    # Tap the nearest net with a spare load that gives the lead
    # The wire from a far tap can cost more than the buffer, so each tap is timed before it is kept.
    foreach {candidate arrival} $branch {
        if {[llength [$candidate getITerms]] > $clock_fanout_limit} continue
        if {$arrival + $macro_clock_buffer_delay > $target} continue
        $lead_input disconnect
        $lead_input connect $candidate
        estimate_parasitics -placement
        set achieved [expr {$register_mean - [clock_arrival $name/A_CLK]}]
        if {$achieved >= $macro_clock_lead - $macro_clock_lead_tolerance} break
    }
    if {[$lead_input getNet] eq "NULL"} {
        lassign [lrange $branch end-1 end] candidate arrival
        $lead_input connect $candidate
        estimate_parasitics -placement
        set achieved [expr {$register_mean - [clock_arrival $name/A_CLK]}]
    }
    puts [format "cts: %s has %d registers at a mean of %.3f ns, taps %s, lead %.3f ns" \
        $name [llength $registers] $register_mean [[$lead_input getNet] getName] $achieved]
    lappend old_leaf_nets [$leaf_net getName]
}

# Remove each old leaf that drove memories alone
foreach net_name [lsort -unique $old_leaf_nets] {
    set leaf_net [$block findNet $net_name]
    if {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
        set leaf [[lindex [$leaf_net getITerms] 0] getInst]
        puts "cts: removing [$leaf getName], which drove only memories"
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
# Mean arrival of the clk registers on each leaf of the tree
proc leaf_arrivals {} {
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
    return $leaves
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Earliest and latest arrival over every clk register
proc register_range {} {
    set arrivals [lmap pin $::all_pin_objects {get_property $pin arrival_max_rise}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Check that a move keeps every register within the range that held before it
# A move loads the net above it and delays the leaves that stay there, so a move that helps its own
# registers can still push another leaf past the latest register.
proc within_range {range} {
    lassign $range earliest latest
    lassign [register_range] new_earliest new_latest
    expr {$new_earliest >= $earliest - 0.001 && $new_latest <= $latest + 0.001}
}

# Clock pins of the registers below a clock pin, through the clock gates
proc registers_below {pin_name} {
    set pins {}
    foreach pin [get_fanout -from [get_pins $pin_name] -endpoints_only -flat] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_slgcp* $master]} {
            lappend pins {*}[registers_below [get_full_name [get_cells -of_objects $pin]]/GCLK]
        } elseif {[get_property $pin is_register_clock] && ![string match RM_IHPSG13* $master]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# Put a trim buffer between a clock net and a pin, beside the pin's cell
proc insert_trim_buffer {iterm net} {
    incr ::trim_buffers
    set buffer [odb::dbInst_create $::block $::trim_master "clock_trim_buffer_$::trim_buffers"]
    set trim_net [odb::dbNet_create $::block "clock_trim_$::trim_buffers"]
    $trim_net setSigType CLOCK
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $trim_net
    [$buffer findITerm X] connect $trim_net
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    list $buffer $trim_net
}

proc remove_trim_buffer {iterm buffer trim_net} {
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $trim_net
}

# Move a clock pin up its branch to the net that brings its registers nearest the mean
# The walk passes buffers only, so a register never leaves its gate, and skips nets that are full. Where
# a net brings the registers early, the pin is also tried on that net behind a trim buffer, because the
# full nets between can leave no closer tap. The parent left driving nothing is removed.
proc move_up {iterm pins} {
    set home [$iterm getNet]
    set range [register_range]
    set before [expr {[mean_arrival $pins] - $::register_mean}]
    set best $before
    set best_net $home
    set best_buffered 0
    set net $home
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getITerms]] > $::clock_fanout_limit} continue
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set offset [expr {[mean_arrival $pins] - $::register_mean}]
        if {abs($offset) < abs($best) && [within_range $range]} {
            set best $offset
            set best_net $net
            set best_buffered 0
        }
        if {$offset < 0} {
            lassign [insert_trim_buffer $iterm $net] buffer trim_net
            set offset [expr {[mean_arrival $pins] - $::register_mean}]
            if {abs($offset) < abs($best) && [within_range $range]} {
                set best $offset
                set best_net $net
                set best_buffered 1
            }
            remove_trim_buffer $iterm $buffer $trim_net
            break
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$best_buffered} {
        insert_trim_buffer $iterm $best_net
    } else {
        $iterm connect $best_net
        estimate_parasitics -placement
    }
    if {$best_net ne $home && [llength [$home getITerms]] == 1} {
        odb::dbInst_destroy [net_driver $home]
        odb::dbNet_destroy $home
    }
    list $before $best
}

# Trim the gates and leaves that lie far from the registers' mean
# The tree builder balances the gated branches against the free ones only roughly, and a few leaves came
# out 0.15 ns from the mean, over the skew limit once the wires were extracted. A gate whose registers lie
# late as a whole moves up its branch, then a late leaf moves up, and an early leaf gets one more buffer
# in front. Each move is timed and kept only if it brings the registers nearer the mean. The rounds repeat,
# because a move loads the net above it and delays the leaves that stay below.
set trim_master [[ord::get_db] findMaster $cts_trim_buffer]
set trim_buffers 0
set leaves [leaf_arrivals]
set all_pins [concat {*}[dict values $leaves]]
set all_pin_objects [get_pins $all_pins]
set register_mean [mean_arrival $all_pins]
puts [format "cts: %d clk registers on %d leaves, mean arrival %.3f ns" [llength $all_pins] [dict size $leaves] $register_mean]

for {set round 1} {$round <= $cts_trim_rounds} {incr round} {
    set trimmed 0
    set register_mean [mean_arrival $all_pins]

    # Move late branches, nearest the root first
    # The tree builder can feed a branch from a far net, which makes every gate and leaf below it late.
    set branches {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set load [[[$iterm getInst] getMaster] getName]
            if {![$iterm isOutputSignal] && ([string match sg13g2_buf_* $load] || [string match sg13g2_slgcp* $load])} {
                lappend branches [list [get_property [get_pins [$inst getName]/X] arrival_max_rise] [$inst getName]]
                break
            }
        }
    }
    foreach branch [lsort -real -index 0 $branches] {
        set branch_name [lindex $branch 1]
        set inst [$block findInst $branch_name]
        if {$inst eq "NULL"} continue
        set pins [registers_below $branch_name/X]
        if {[llength $pins] == 0} continue
        if {[mean_arrival $pins] - $register_mean <= $cts_trim_window / 2.0} continue
        lassign [move_up [$inst findITerm A] $pins] before after
        puts [format "cts: branch %s with %d registers from %+.3f to %+.3f ns of the mean" $branch_name [llength $pins] $before $after]
        if {$after != $before} {
            incr trimmed
        }
    }

    # Move late gates
    foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
        set gate_name [get_full_name $gate]
        set pins {}
        foreach pin [get_fanout -from [get_pins $gate_name/GCLK] -endpoints_only -flat] {
            if {[get_property $pin is_register_clock] && ![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend pins [get_full_name $pin]
            }
        }
        if {[llength $pins] == 0} continue
        if {[mean_arrival $pins] - $register_mean <= $cts_trim_window / 2.0} continue
        unset_dont_touch $gate
        lassign [move_up [[$block findInst $gate_name] findITerm CLK] $pins] before after
        set_dont_touch $gate
        puts [format "cts: gate %s with %d registers from %+.3f to %+.3f ns of the mean" $gate_name [llength $pins] $before $after]
        if {$after != $before} {
            incr trimmed
        }
    }

    # Move late leaves and delay early ones
    set register_mean [mean_arrival $all_pins]
    dict for {leaf_name pins} $leaves {
        set before [expr {[mean_arrival $pins] - $register_mean}]
        if {abs($before) <= $cts_trim_window} continue
        set leaf [$block findInst $leaf_name]
        if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
        set leaf_input [$leaf findITerm A]
        set parent_net [$leaf_input getNet]
        if {$before > 0} {
            lassign [move_up $leaf_input $pins] before after
        } else {
            set range [register_range]
            set safe_name [string map {. _ \\ {} [ _ ] _} $leaf_name]
            set buffer [odb::dbInst_create $block $trim_master "${safe_name}_trim_buffer_$round"]
            set trim_net [odb::dbNet_create $block "${safe_name}_trim_$round"]
            $trim_net setSigType CLOCK
            lassign [$leaf getLocation] leaf_x leaf_y
            $buffer setLocation $leaf_x $leaf_y
            $buffer setPlacementStatus PLACED
            $leaf_input disconnect
            $leaf_input connect $trim_net
            [$buffer findITerm X] connect $trim_net
            [$buffer findITerm A] connect $parent_net
            estimate_parasitics -placement
            set after [expr {[mean_arrival $pins] - $register_mean}]
            if {abs($after) >= abs($before) || ![within_range $range]} {
                $leaf_input disconnect
                $leaf_input connect $parent_net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $trim_net
                estimate_parasitics -placement
                set after $before
            }
        }
        puts [format "cts: leaf %s with %d registers from %+.3f to %+.3f ns of the mean" $leaf_name [llength $pins] $before $after]
        if {$after != $before} {
            incr trimmed
        }
    }

    set arrivals [lmap pin $all_pins {get_property [get_pins $pin] arrival_max_rise}]
    puts [format "cts: round %d, %d gates and leaves trimmed, registers from %.3f to %.3f ns" $round $trimmed \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {$trimmed == 0} break
}

global_connect
detailed_placement
estimate_parasitics -placement

# Report the memories' lead at both corners
proc report_memory_lead {corner} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set registers [memory_registers $inst]
        set total 0.0
        foreach register $registers {
            set total [expr {$total + [clock_arrival $register/CLK $corner]}]
        }
        set name [$inst getName]
        set memory [clock_arrival $name/A_CLK $corner]
        puts [format "cts: %s corner, %s clocked %.3f ns ahead of its %d registers" \
            $corner $name [expr {$total / [llength $registers] - $memory}] [llength $registers]]
    }
}
report_memory_lead slow
report_memory_lead fast
save_stage 3_2_skew

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both with the memories' margin
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
save_stage 3_3_cts

# Report timing after the tree
source flow/report.tcl
report_stage cts
