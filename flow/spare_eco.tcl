# Spare cell ECO

source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $route_layers
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Time the routed layout as extracted
extract_for_timing $::env(RCX_RULES)
report_stage spare_eco_before

# Sort the logic gates into squares of the reach
# Only inputs of combinational gates are taken, which leaves out clock, reset and scan pins, and the
# buffers, inverters and delay cells that repair adds.
set eco_reach 80.0
set eco_setup_slack 2.0
set squares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master isFiller] || [$inst isDoNotTouch]} continue
    if {[string match spare_* [$inst getName]] || [string match sg13g2_buf_* [$master getName]]} continue
    if {[string match sg13g2_dlygate* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    dict lappend squares [list [expr {int($x / $eco_reach)}] [expr {int($y / $eco_reach)}]] [list $inst $x $y]
}

# Find the timed gate inputs near a point that have setup slack to spare
proc eco_candidates {spare_x spare_y} {
    set candidates {}
    set column [expr {int($spare_x / $::eco_reach)}]
    set row [expr {int($spare_y / $::eco_reach)}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![dict exists $::squares $key]} continue
            foreach entry [dict get $::squares $key] {
                lassign $entry inst x y
                set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
                if {$distance > $::eco_reach} continue
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
                    if {[llength [$net getBTerms]] > 0} continue
                    set driver ""
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [[$other getInst] getMaster]
                        }
                    }
                    if {$driver eq "" || [$driver isBlock] || [string match sg13g2_tie* [$driver getName]]} continue
                    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
                    if {$slack eq "" || $slack < $::eco_setup_slack || $slack > 1e6} continue
                    lappend candidates [list $distance $iterm $slack]
                }
            }
        }
    }
    lsort -real -index 0 $candidates
}

# Take the first cluster whose inverter pair is free and has such an input near it
# SPARE_CLUSTER names the cluster instead.
set clusters {}
if {[info exists ::env(SPARE_CLUSTER)] && $::env(SPARE_CLUSTER) ne ""} {
    set clusters [list $::env(SPARE_CLUSTER)]
} else {
    for {set number 0} {[$block findInst spare_${number}_inv_0] ne "NULL"} {incr number} {
        lappend clusters $number
    }
}
set load ""
foreach cluster $clusters {
    set first [$block findInst spare_${cluster}_inv_0]
    set second [$block findInst spare_${cluster}_inv_1]
    if {$first eq "NULL" || $second eq "NULL"} {
        error "spare_eco: no spare inverter pair in cluster $cluster"
    }
    set free 1
    foreach inst [list $first $second] {
        if {![string match spare_${cluster}_tie* [[[$inst findITerm A] getNet] getName]]} {
            set free 0
        }
    }
    if {!$free} continue
    set box [$first getBBox]
    set candidates [eco_candidates [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    if {[llength $candidates] > 0} {
        lassign [lindex $candidates 0] distance load slack_before
        break
    }
}
if {$load eq ""} {
    error "spare_eco: no free spare inverter pair has a gate input within $eco_reach um with $eco_setup_slack ns of setup slack"
}
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
set net [$load getNet]
puts [format "spare_eco: %s on net %s, %.1f um from cluster %d, setup slack %.3f ns" \
    $load_name [$net getName] $distance $cluster $slack_before]

# Put the inverter pair in front of that input
# The spares carry dont_touch, which also forbids connecting them, so it is cleared first.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [list $net [[$first findITerm A] getNet] [[$second findITerm A] getNet]]
foreach inst [list $first $second] {
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
}
set middle [odb::dbNet_create $block spare_${cluster}_eco_net_0]
set output [odb::dbNet_create $block spare_${cluster}_eco_net_1]
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load disconnect
$load connect $output
lappend touched $middle $output
set touched [lsort -unique $touched]

# Move the second inverter onto a filler in its row
# SPARE_MOVE=1 makes the copy that the frozen base layers must reject.
if {[info exists ::env(SPARE_MOVE)] && $::env(SPARE_MOVE)} {
    set box [$second getBBox]
    set target ""
    set best 1e30
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_fill_* [$master getName]] || [$master getWidth] < [[$second getMaster] getWidth]} continue
        set fill_box [$inst getBBox]
        if {[$fill_box yMin] != [$box yMin]} continue
        set distance [expr {abs([$fill_box xMin] - [$box xMin])}]
        if {$distance < $best} {
            set best $distance
            set target $inst
        }
    }
    if {$target eq ""} {
        error "spare_eco: no filler in the row of [$second getName] to move it onto"
    }
    lassign [$target getLocation] x y
    set orient [$target getOrient]
    odb::dbInst_destroy $target
    $second setLocation $x $y
    $second setOrient $orient

    # Clear the metal fill over the new place, which would shut in its pins
    set box [$second getBBox]
    set margin [expr {round(2.0 * $dbu)}]
    set cleared 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        if {[$rect xMax] < [$box xMin] - $margin || [$rect xMin] > [$box xMax] + $margin} continue
        if {[$rect yMax] < [$box yMin] - $margin || [$rect yMin] > [$box yMax] + $margin} continue
        odb::dbFill_destroy $fill
        incr cleared
    }
    foreach iterm [$second getITerms] {
        set moved_net [$iterm getNet]
        if {$moved_net ne "NULL" && $moved_net ni $touched && [$moved_net getSigType] eq "SIGNAL"} {
            lappend touched $moved_net
        }
    }
    puts [format "spare_eco: moved %s by %.2f um onto a filler and cleared %d fill shapes over it" [$second getName] \
        [expr {$best / double($dbu)}] $cleared]
}

# Route the touched nets again
foreach touched_net $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/spare_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/spare_eco_antennas.rpt
global_connect
puts "spare_eco: routed [llength $touched] nets again: [lmap touched_net $touched {$touched_net getName}]"

# Write the final views of the copy
save_stage final
write_verilog $::env(BUILD_DIR)/final.v

# Time the connected pin on the extracted wires
extract_for_timing $::env(RCX_RULES)
report_stage spare_eco
set slack_after [get_property [get_pins $load_name] slack_max]
puts [format "spare_eco: %s setup slack %.3f ns before and %.3f ns after" $load_name $slack_before $slack_after]

# Check the router's violations on the touched nets
# Violations elsewhere are the start's own and are only counted here.
set drc [open $reports/spare_eco_drc.rpt r]
set text [read $drc]
close $drc
set violations [regexp -all -line {^violation type} $text]
set touched_names [lmap touched_net $touched {string map {\\ {}} [$touched_net getName]}]
set own 0
foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[string map {\\ {}} $name] in $touched_names} {
            incr own
        }
    }
}
puts "spare_eco: the router reports $violations violations, $own of them on the touched nets"
if {$own > 0} {
    error "spare_eco: $own router violations on the touched nets, listed in $reports/spare_eco_drc.rpt"
}
