# Metal fill

set skip_constraints 1
source flow/open.tcl
source $::env(OUTLINE)

# Bound the two arms of the L by the core
set west_edge [expr {$::env(REVISION) eq "a" ? 0.0 : $strip}]
set core_left [expr {$west_edge + $core_margin_x}]
set core_right [expr {$outline_width - $core_margin_x}]
set core_bottom $core_margin_y
set core_top [expr {$outline_height - $core_margin_y}]
set notch_left [expr {$corner_x - $core_margin_x}]
set notch_bottom [expr {$corner_y - $core_margin_y}]
set arms [dict create \
    south [list $core_left $core_bottom $core_right $notch_bottom] \
    west [list $core_left $notch_bottom $notch_left $core_top]]

# Fill each arm by the kit's rules
# Each arm is an area of its own, because one rectangle over the L would fill the notch. The second
# call keeps its spacing to the first arm's fill along their shared edge.
if {[llength [$block getFills]] > 0} {
    error "fill: [$block getName] already holds [llength [$block getFills]] fill shapes"
}
dict for {arm box} $arms {
    puts [format "fill: filling the %s arm, (%.2f, %.2f) to (%.2f, %.2f) um" $arm {*}$box]
    density_fill -rules $::env(FILL_RULES) -area $box
}

# Remove fill on TopMetal2 and beside the feature pins
# TopMetal2 belongs to the chip, though the kit's rules fill it. The chip's wires reach the feature pins
# from the notch, so the block keeps its fill this far from them on every layer.
set pin_clearance 10.0
set keepouts {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {[$box xMax] / double($dbu)}]
        set y [expr {[$box yMax] / double($dbu)}]
        if {abs($x - $corner_x) < 0.01 && $y > $corner_y || abs($y - $corner_y) < 0.01 && $x > $corner_x} {
            lappend keepouts [list \
                [expr {[$box xMin] - round($pin_clearance * $dbu)}] [expr {[$box yMin] - round($pin_clearance * $dbu)}] \
                [expr {[$box xMax] + round($pin_clearance * $dbu)}] [expr {[$box yMax] + round($pin_clearance * $dbu)}]]
        }
    }
}
if {[llength $keepouts] == 0} {
    error "fill: no pins found on the notch edges"
}
puts "fill: [llength $keepouts] pins on the notch edges, fill kept $pin_clearance um from them"

set removed_top 0
set removed_pins 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
        odb::dbFill_destroy $fill
        incr removed_top
        continue
    }
    set box [$fill getRect]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            odb::dbFill_destroy $fill
            incr removed_pins
            break
        }
    }
}
puts "fill: removed $removed_top TopMetal2 shapes and $removed_pins shapes beside the feature pins"

# Count the fill by layer
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach layer $fill_layers {
    set shapes($layer) 0
    set covered($layer) 0.0
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    incr shapes($layer)
    set covered($layer) [expr {$covered($layer) + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
foreach layer $fill_layers {
    puts [format "fill: %-9s %7d shapes, %9.0f um2" $layer $shapes($layer) $covered($layer)]
}
if {$shapes(TopMetal2) > 0} {
    error "fill: $shapes(TopMetal2) TopMetal2 fill shapes are left"
}

save_stage 6_6_fill
