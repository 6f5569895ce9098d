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

# Cut a rectangle out of a list of rectangles
proc eco_cut {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend pieces $rect
            continue
        }
        if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
        if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
    }
    return $pieces
}

# Trim the fill that a new wire or via comes too near
# Each such fill shape is replaced by the parts of it that keep the spacing and the kit's fill width, so
# only the layers that the ECO routes on change.
set removed 0
set added 0
set trimmed_layers {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![info exists keepouts($layer)]} continue
    set rect [$fill getRect]
    set fill_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set pieces [list $fill_box]
    foreach box $keepouts($layer) {
        set pieces [eco_cut $pieces $box]
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq $fill_box} continue
    set tech_layer [$fill getTechLayer]
    set opc [$fill needsOPC]
    set mask [$fill maskNumber]
    odb::dbFill_destroy $fill
    incr removed
    lappend trimmed_layers $layer
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 - $x0 < $fill_width || $y1 - $y0 < $fill_width} continue
        odb::dbFill_create $block $opc $mask $tech_layer $x0 $y0 $x1 $y1
        incr added
    }
}
puts "eco_final: removed $removed fill shapes near the new routes and put back $added trimmed parts, on [lsort -unique $trimmed_layers]"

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
