# State unit gate ECO: fill, final views and timing

source flow/open.tcl
source flow/report.tcl

set eco_dir $::env(BUILD_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Read the ECO's nets
set record [open $eco_dir/eco_nets.txt r]
set touched {}
foreach line [split [read $record] "\n"] {
    lassign $line key value
    switch -- $key {
        rerouted - new - branch { lappend touched [$block findNet $value] }
        gate { set gate_name $value }
        slack_before { set slack_before $value }
        hold_before { set hold_before $value }
    }
}
close $record
if {[lsearch -exact $touched NULL] >= 0 || [llength $touched] < 3} {
    error "eco_final: a net of eco_nets.txt is missing from the layout"
}

# Collect the touched nets' shapes, widened by the fill's spacing
# A via counts on both its layers with its whole box, which errs on the side of room.
set fill_space [expr {round(1.0 * $dbu)}]
set fill_width [expr {round(1.0 * $dbu)}]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
array set keepouts {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco_final: net [$net getName] has no route"
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [expr {[$shape xMin] - $fill_space}] [expr {[$shape yMin] - $fill_space}] \
            [expr {[$shape xMax] + $fill_space}] [expr {[$shape yMax] + $fill_space}]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend keepouts([[$via getBottomLayer] getName]) $box
            lappend keepouts([[$via getTopLayer] getName]) $box
        } else {
            lappend keepouts([[$shape getTechLayer] getName]) $box
        }
    }
}

# Keep the largest part of a rectangle on one side of a cut
# A single rectangle is kept, so that no two parts of one fill shape stand closer than the fill's spacing.
proc eco_cut {rect cut} {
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
# Each such fill shape is replaced by its largest part that keeps the spacing and the kit's fill width, so
# only the layers that the ECO routes on change.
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
            set piece [eco_cut $piece $box]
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
    if {$x1 - $x0 < $fill_width || $y1 - $y0 < $fill_width} continue
    odb::dbFill_create $block $opc $mask $tech_layer $x0 $y0 $x1 $y1
    incr added
}
puts "eco_final: trimmed $removed fill shapes near the new routes, $added of them kept in part, on [lsort -unique $trimmed_layers]"

# Write the final views
save_stage final
write_verilog $eco_dir/final.v

# Time the gate's enable on the extracted layout
extract_for_timing $::env(RCX_RULES)
report_stage eco_final
set pin "$gate_name/GATE"
set slack_after [get_property [get_pins $pin] slack_max]
set hold_after [get_property [get_pins $pin] slack_min]
puts [format "eco_final: %s setup slack %.3f ns before and %.3f ns after, hold slack %.3f ns before and %.3f ns after" \
    $pin $slack_before $slack_after $hold_before $hold_after]
report_checks -path_delay max -corner slow -to [get_pins $pin] -digits 3 > $reports/eco_gate_setup.rpt
report_checks -path_delay min -corner fast -to [get_pins $pin] -digits 3 > $reports/eco_gate_hold.rpt
