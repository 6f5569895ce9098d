# Clock tree

source flow/open.tcl

set_routing_layers -signal $route_layers
set_dont_touch [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
estimate_parasitics -placement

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
