# Reset entry ECO: fill, final views and timing

source flow/open.tcl
source flow/report.tcl

set eco_dir $::env(BUILD_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Read the ECO's nets
set record [open $eco_dir/eco_nets.txt r]
set touched {}
set gated_nets {}
array set port_slack_before {}
foreach line [split [read $record] "\n"] {
    set value [lassign $line key]
    switch -- $key {
        rerouted - new - branch { lappend touched [$block findNet [lindex $value 0]] }
        gated { lappend gated_nets [lindex $value 0] }
        port_slack_before { set port_slack_before([lindex $value 0]) [lindex $value 1] }
        setup_before { set setup_before [lindex $value 0] }
        hold_before { set hold_before [lindex $value 0] }
    }
}
close $record
if {[lsearch -exact $touched NULL] >= 0 || [llength $gated_nets] != 3} {
    error "entry_final: a net of eco_nets.txt is missing from the layout"
}

# Read each layer's fill spacing to other metal and its narrowest fill shape from release 1.4's rules
set rules [dict create]
set read_rules {import json, sys
for name, layer in json.load(open(sys.argv[1]))["layers"].items():
    fill = layer["non-opc"]
    print(name, fill["space_to_non_fill"], min(fill["width"] + fill["height"]))}
foreach {layer space width} [exec python3 -c $read_rules $::env(REFILL_RULES)] {
    dict set rules $layer [list $space $width]
}

# Collect the touched nets' shapes on the ECO's layers, widened by each layer's fill spacing to other metal
# A via counts on both its layers with its whole box, which errs on the side of room. The router drew on
# Metal2 and Metal3 alone, and reached the pins through Via1, so only Metal1 to Metal3 can need room; a
# tapped reset net's old wires on the layers above already keep the fill's spacing.
set eco_layers {Metal1 Metal2 Metal3}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
array set keepouts {}
proc entry_keepout {layer box} {
    global rules keepouts dbu eco_layers
    if {[lsearch -exact $eco_layers $layer] < 0} {
        return
    }
    if {![dict exists $rules $layer]} {
        error "entry_final: no fill rules for $layer"
    }
    set space [expr {round([lindex [dict get $rules $layer] 0] * $dbu)}]
    lassign $box x0 y0 x1 y1
    lappend keepouts($layer) [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "entry_final: net [$net getName] has no route"
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            entry_keepout [[$via getBottomLayer] getName] $box
            entry_keepout [[$via getTopLayer] getName] $box
        } else {
            entry_keepout [[$shape getTechLayer] getName] $box
        }
    }
}

# Keep the largest part of a rectangle on one side of a cut
# A single rectangle is kept, so that no two parts of one fill shape stand closer than the fill's spacing.
proc entry_cut {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return $rect
    }
    set best {}
    set best_area 0
    foreach part [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1]] {
        lassign $part px0 py0 px1 py1
        set area [expr {max(0, $px1 - $px0) * max(0, $py1 - $py0)}]
        if {$area > $best_area} {
            set best $part
            set best_area $area
        }
    }
    return $best
}

# Trim the fill that a new wire or via comes too near
# Each such fill shape is replaced by its largest part that keeps the spacing, if that part is still as
# wide as the smallest fill shape of its layer, so only the layers that the ECO routes on change.
set removed 0
set added 0
set trimmed_layers {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![info exists keepouts($layer)]} continue
    set rect [$fill getRect]
    set fill_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set piece $fill_box
    foreach box $keepouts($layer) {
        if {$piece ne {}} {
            set piece [entry_cut $piece $box]
        }
    }
    if {$piece eq $fill_box} continue
    set tech_layer [$fill getTechLayer]
    set opc [$fill needsOPC]
    set mask [$fill maskNumber]
    odb::dbFill_destroy $fill
    incr removed
    lappend trimmed_layers $layer
    if {$piece eq {}} continue
    lassign $piece x0 y0 x1 y1
    set fill_width [expr {round([lindex [dict get $rules $layer] 1] * $dbu)}]
    if {$x1 - $x0 < $fill_width || $y1 - $y0 < $fill_width} continue
    odb::dbFill_create $block $opc $mask $tech_layer $x0 $y0 $x1 $y1
    incr added
}
puts "entry_final: trimmed $removed fill shapes near the new routes, $added of them kept in part, on [lsort -unique $trimmed_layers]"

# Write the final views
save_stage final
write_verilog $eco_dir/final.v

# Time the layout and the three gated nets
extract_for_timing $::env(RCX_RULES)
report_stage entry_final
puts [format "entry_final: worst setup %.3f ns before and %.3f ns after, worst hold %.3f ns before and %.3f ns after" \
    $setup_before [sta::worst_slack -max -corner slow] $hold_before [sta::worst_slack -min -corner fast]]
foreach port {weight_ready feature_ready frame_done} {
    puts [format "entry_final: %s output setup slack %.3f ns before and %.3f ns after" $port \
        $port_slack_before($port) [get_property [get_ports $port] slack_max]]
}
foreach name $gated_nets {
    set pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    report_checks -path_delay max -corner slow -through $pin -digits 3 > $reports/${name}_setup.rpt
    report_checks -path_delay min -corner fast -through $pin -digits 3 > $reports/${name}_hold.rpt
    puts [format "entry_final: through %s setup slack %.3f ns, hold slack %.3f ns" $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
