# Reset entry ECO: netlist edit

source flow/open.tcl
source flow/report.tcl

set eco_dir $::env(BUILD_DIR)
file mkdir $eco_dir/reports

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}
proc eco_distance {first second} {
    lassign [eco_centre $first] x0 y0
    lassign [eco_centre $second] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the synchronized reset
# The synchronizer's second stage and the test-mode bypass form rst_sync_n in a NAND2B and a NAND2, so the
# NAND2's output is the reset of the RTL, high out of reset.
set stage2 [$block findInst {u_reset_sync.reset_sync_stage2$_DFF_P_}]
if {$stage2 eq "NULL"} {
    error "entry_eco: the reset synchronizer's second stage is missing"
}
set bypass ""
foreach iterm [eco_loads [eco_output $stage2]] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_nand2b_1"} {
        set bypass [$iterm getInst]
    }
}
set reset_root ""
if {$bypass ne ""} {
    foreach iterm [eco_loads [eco_output $bypass]] {
        if {[string match sg13g2_nand2_* [[[$iterm getInst] getMaster] getName]]} {
            set reset_root [eco_output [$iterm getInst]]
        }
    }
}
if {$reset_root eq "" || $reset_root eq "NULL"} {
    error "entry_eco: no NAND2 forms rst_sync_n after the synchronizer"
}

# Collect the nets that carry rst_sync_n, in its own polarity or inverted, through buffers and inverters
set reset_nets {}
set inverted_nets {}
set pending [list [list $reset_root 1]]
set visited {}
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net positive
    if {[lsearch -exact $visited $net] >= 0} continue
    lappend visited $net
    if {$positive} {
        lappend reset_nets $net
    } else {
        lappend inverted_nets $net
    }
    foreach iterm [eco_loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend pending [list [eco_output [$iterm getInst]] $positive]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pending [list [eco_output [$iterm getInst]] [expr {!$positive}]]
        }
    }
}
puts "entry_eco: rst_sync_n is [$reset_root getName], carried by [llength $reset_nets] nets and inverted by [llength $inverted_nets]"

# Find the load of a reset net nearest a spare, on a net that no other spare takes
# The net must take the spare's inputs within the fanout limit of eight in the kit's Liberty.
proc eco_nearest_tap {nets spare used added} {
    set tap ""
    set tap_distance 1e30
    foreach net $nets {
        if {[lsearch -exact $used $net] >= 0} continue
        if {[llength [eco_loads $net]] + $added > 8} continue
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
            set d [eco_distance $inst $spare]
            if {$d < $tap_distance} {
                set tap $iterm
                set tap_distance $d
            }
        }
    }
    list $tap $tap_distance
}

# Classify a load by what it feeds: the scan chain alone, logic alone, or both through a buffer
proc eco_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return scan
    }
    set output [eco_output $inst]
    if {![string match sg13g2_buf_* $master] || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        return logic
    }
    set kinds {}
    foreach load [eco_loads $output] {
        lappend kinds [eco_kind $load]
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 1} {
        return [lindex $kinds 0]
    }
    return both
}

# Split a net's loads into those that the gated value must drive and those that stay on the register
# A buffer that feeds both the scan chain and logic stays, and its logic loads move.
proc eco_split {net} {
    set moves {}
    set nets [list $net]
    foreach iterm [eco_loads $net] {
        switch -- [eco_kind $iterm] {
            logic { lappend moves $iterm }
            both {
                lassign [eco_split [eco_output [$iterm getInst]]] more_moves more_nets
                set moves [concat $moves $more_moves]
                set nets [concat $nets $more_nets]
            }
        }
    }
    list $moves $nets
}

# Test whether a spare's inputs all sit on its cluster's tie nets
proc eco_free {inst cluster pins} {
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match "spare_${cluster}_tie*" [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Time the ports and the internal accepts before the change
extract_for_timing $::env(RCX_RULES)
set record [open $eco_dir/eco_nets.txt w]
foreach port {weight_ready feature_ready frame_done} {
    set slack [get_property [get_ports $port] slack_max]
    puts $record [format "port_slack_before %s %.4f" $port $slack]
    puts [format "entry_eco: %s output setup slack %.3f ns before the change" $port $slack]
}
puts $record [format "setup_before %.4f" [sta::worst_slack -max -corner slow]]
puts $record [format "hold_before %.4f" [sta::worst_slack -min -corner fast]]

# Gate each ready or done register with rst_sync_n in a spare multiplexer
# With S and A0 on rst_sync_n and A1 on the register, the output is their AND: A0 passes the low reset and
# A1 the register once the reset is high. Where the inverted reset lies nearer, S takes it, A0 the register
# and A1 keeps its tie to low, which gives the same AND.
set registers {
    weight_ready {u_weight_loader.between_frames$_DFF_P_}
    feature_ready {u_feature_input.feature_ready$_DFFE_PP_}
    frame_done {u_sequencer.frame_done$_DFF_P_}
}
set used_spares {}
set used_resets {}

# Skip spares whose output the held wires shut in
# In A the router found no access point to spare_42_mux2_0/X, which the held Metal2 wires cover.
set shut_in [dict create a {spare_42_mux2_0} b {}]
foreach name [dict get $shut_in $::env(REVISION)] {
    lappend used_spares [$block findInst $name]
}
set rerouted {}
set new_nets {}
foreach {port name} $registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
        error "entry_eco: register $name is missing"
    }
    set source [eco_output $register]

    # Descend through a lone buffer that feeds both the scan chain and logic
    set loads [eco_loads $source]
    while {[llength $loads] == 1 && [eco_kind [lindex $loads 0]] eq "both"} {
        set source [eco_output [[lindex $loads 0] getInst]]
        set loads [eco_loads $source]
    }
    lassign [eco_split $source] moves split_nets
    if {[llength $moves] == 0} {
        error "entry_eco: $name drives no logic"
    }
    set driver $register
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    puts [format "entry_eco: %s from %s at (%.1f, %.1f), net %s, %d loads move: %s" $port $name \
        {*}[eco_centre $register] [$source getName] [llength $moves] [lmap iterm $moves {eco_pin_name $iterm}]]

    # Take the free spare multiplexer with the least wire to the driver, the moved loads and the reset
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_mux2_0$} [$inst getName] -> cluster]} continue
        if {![eco_free $inst $cluster {A0 A1 S}] || [lsearch -exact $used_spares $inst] >= 0} continue
        set length [eco_distance $driver $inst]
        foreach iterm $moves {
            set length [expr {$length + [eco_distance [$iterm getInst] $inst]}]
        }
        lassign [eco_nearest_tap $reset_nets $inst $used_resets 2] tap tap_distance
        set polarity own
        if {[string match "spare_${cluster}_tielo*" [[[$inst findITerm A1] getNet] getName]]} {
            lassign [eco_nearest_tap $inverted_nets $inst $used_resets 1] inverted_tap inverted_distance
            if {$inverted_tap ne "" && $inverted_distance < $tap_distance} {
                set tap $inverted_tap
                set tap_distance $inverted_distance
                set polarity inverted
            }
        }
        if {$tap eq ""} continue
        set length [expr {$length + $tap_distance}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $inst $cluster $tap $tap_distance $polarity]
        }
    }
    if {$best eq ""} {
        error "entry_eco: no free spare multiplexer with a reset to tap for $port"
    }
    lassign $best length spare cluster tap tap_distance polarity
    lappend used_spares $spare
    set reset_net [$tap getNet]
    lappend used_resets $reset_net
    puts [format "entry_eco: %s gated by the multiplexer of cluster %d at (%.1f, %.1f), about %.0f um of wire, %s reset tapped at %s on %s, %.1f um away" \
        $port $cluster {*}[eco_centre $spare] $length $polarity [eco_pin_name $tap] [$reset_net getName] $tap_distance]

    # Free the spare's inputs
    # The spares, their tie nets and the touched nets carry dont_touch, which also bars connecting them.
    $spare setDoNotTouch 0
    set freed [expr {$polarity eq "own" ? {A0 A1 S} : {A0 S}}]
    foreach pin $freed {
        set iterm [$spare findITerm $pin]
        set net [$iterm getNet]
        $net setDoNotTouch 0
        if {[lsearch -exact $rerouted $net] < 0} {
            lappend rerouted $net
        }
        $iterm disconnect
    }
    foreach net [concat $split_nets [list $reset_net]] {
        $net setDoNotTouch 0
        if {[lsearch -exact $rerouted $net] < 0} {
            lappend rerouted $net
        }
    }

    # Connect the multiplexer and move the loads to its output
    set gated [odb::dbNet_create $block eco_${port}_gated]
    if {$polarity eq "own"} {
        [$spare findITerm S] connect $reset_net
        [$spare findITerm A0] connect $reset_net
        [$spare findITerm A1] connect $source
    } else {
        [$spare findITerm S] connect $reset_net
        [$spare findITerm A0] connect $source
    }
    [$spare findITerm X] connect $gated
    foreach iterm $moves {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $gated
    }
    lappend new_nets $gated

    puts $record "port $port"
    puts $record "register $name"
    puts $record "spare [$spare getName]"
    puts $record "cluster $cluster"
    puts $record "tap [eco_pin_name $tap] $polarity"
    puts $record "gated [$gated getName]"
}

# Remove the routes that now reach a pin of another net
# Each net that lost loads, each tie net that lost spare inputs and each tapped reset net is routed again
# whole. A branch joined to a tapped net's old route left spacing faults at the join, so no old route is kept.
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "entry_eco: routed again: [lmap net $rerouted {$net getName}], new: [lmap net $new_nets {$net getName}]"
foreach net $rerouted {
    puts $record "rerouted [$net getName]"
}
foreach net $new_nets {
    puts $record "new [$net getName]"
}
close $record

write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def

# Build the scratch layout for the router
# Every other net becomes special, with its wires as special shapes, so that the router holds it.
set touched [concat $rerouted $new_nets]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[lsearch -exact $touched $net] >= 0} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$shape getBox]
            odb::dbSBox_create $swire $via [$box xCenter] [$box yCenter] NONE
        } else {
            # Widen an odd side by one unit, since DEF writes a special wire as a path of even width
            set x1 [expr {[$shape xMax] + ([$shape xMax] - [$shape xMin]) % 2}]
            set y1 [expr {[$shape yMax] + ([$shape yMax] - [$shape yMin]) % 2}]
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 $y1 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "entry_eco: held $held nets as special wiring in the scratch layout"

# Leave the fill out of the scratch layout
# Release 1.4's fill stands 0.42 um from the cells' pins and would shut the spares' pins in. The final stage
# trims the fill around the new wires instead.
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "entry_eco: left $fills fill shapes out of the scratch layout"
write_def $eco_dir/scratch.def
