# Release 1.4: metal fill drawn again by the project's fill rules on a copy of a 1.3 layout
#
# Every cell, wire and via of the 1.3 layout stays. Only the fill of the layers in REFILL_LAYERS is removed
# and drawn again, by the rules in REFILL_RULES (flow/fill_rules.json), and kept farther from the clock
# nets than from any other wire. The fill of the other layers stays as 1.2 drew it.

set skip_constraints 1
source flow/open.tcl
source $::env(OUTLINE)

set refill_layers $::env(REFILL_LAYERS)
set out_dir $::env(BUILD_DIR)
set tech [ord::get_db_tech]

# Distance from the clock wires
# Fill is kept this far from every clock wire on the wire's own layer and on the metal layers just above
# and below it. doc/floorplan.rst, section "Metal fill of release 1.4", derives it from the extraction's
# coupling tables and the clk skew margin: at 2.1 um a neighbour adds about 3 % to a wire's capacitance,
# against 17 % at the 1.0 um of release 1.2's fill and 77 % at the kit's 0.42 um.
set clock_space 2.1
set clock_ports {clk ring_clk}

# Bound the two arms of the L by the core, as release 1.2's fill did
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

# Write a run-time copy of the project's fill rules that holds only the layers to refill
set run_rules $out_dir/fill_rules_run.json
set spacing [exec python3 scripts/fill_rules.py $::env(REFILL_RULES) $run_rules {*}$refill_layers]
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
puts "refill: rules of [join $refill_layers {, }] from $::env(REFILL_RULES)"

# Remove the fill of the layers to refill
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $refill_layers} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
if {$removed == 0} {
    error "refill: the layout holds no fill on [join $refill_layers {, }]"
}
puts "refill: removed $removed fill shapes of release 1.3 on [join $refill_layers {, }]"

# Find the clock nets
# From each clock port through buffers, inverters and clock gates to the registers', memories' and gates'
# clock pins. Every net met on the way, the gated clocks included, is a clock net.
set clock_nets {}
set sinks 0
set todo {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "refill: no net on clock port $port"
    }
    lappend todo [$bterm getNet]
}
array set through {}
while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || ([regexp {^sg13g2_s?lgcp_\d+$} $master] && $pin eq "CLK")} {
            incr through($master)
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        } else {
            incr sinks
        }
    }
}
puts "refill: [dict size $clock_nets] clock nets from [join $clock_ports {, }] to $sinks clock pins, through\
    [join [lmap master [lsort [array names through]] {format "%d %s" $through($master) $master}] {, }]"

# Draw the clock keep-away as temporary special wiring
# The fill command keeps its spacing to special wiring, so a box around each clock shape, narrower than the
# keep-away by that spacing, keeps the fill at the keep-away from it. A via counts on both of its layers.
set metal_index {}
foreach layer $metal_layers {
    dict set metal_index $layer [llength [dict keys $metal_index]]
}
set keepout_net [odb::dbNet_create $block refill_clock_keepout]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set keepout_boxes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
dict for {name net} $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            error "refill: clock net $name has no route"
        }
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set near {}
        foreach layer $layers {
            if {![dict exists $metal_index $layer]} continue
            set index [dict get $metal_index $layer]
            foreach neighbour [lrange $metal_layers [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
                if {$neighbour in $refill_layers && $neighbour ni $near} {
                    lappend near $neighbour
                }
            }
        }
        foreach layer $near {
            set margin [expr {round(($clock_space - [dict get $spacing $layer]) * $dbu)}]
            odb::dbSBox_create $keepout_wire [$tech findLayer $layer] \
                [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE
            incr keepout_boxes
        }
    }
}
puts "refill: $keepout_boxes keep-away boxes, $clock_space um around the clock wires on their layers and those next to them"

# Keep the fill 10 um from the feature pins on the notch edges, as release 1.2's fill did
set pin_clearance 10.0
set pin_boxes 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {[$box xMax] / double($dbu)}]
        set y [expr {[$box yMax] / double($dbu)}]
        if {abs($x - $corner_x) < 0.01 && $y > $corner_y || abs($y - $corner_y) < 0.01 && $x > $corner_x} {
            foreach layer $refill_layers {
                set margin [expr {round(($pin_clearance - [dict get $spacing $layer]) * $dbu)}]
                odb::dbSBox_create $keepout_wire [$tech findLayer $layer] \
                    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] STRIPE
            }
            incr pin_boxes
        }
    }
}
if {$pin_boxes == 0} {
    error "refill: no pins found on the notch edges"
}
puts "refill: $pin_boxes pins on the notch edges, fill kept $pin_clearance um from them"

# Fill each arm
# Each arm is an area of its own, because one rectangle over the L would fill the notch.
dict for {arm box} $arms {
    puts [format "refill: filling the %s arm, (%.2f, %.2f) to (%.2f, %.2f) um" $arm {*}$box]
    density_fill -rules $run_rules -area $box
}
odb::dbNet_destroy $keepout_net

# Check the result
# No fill on TopMetal2, none of the new fill inside a memory's obstruction on Metal1 to Metal4, and none
# nearer a clock shape than the keep-away (checked on a coarse grid of the clock shapes).
set bucket [expr {50 * $dbu}]
array set clock_grid {}
dict for {name net} $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set gx [expr {[$shape xMin] / $bucket}]} {$gx <= [$shape xMax] / $bucket} {incr gx} {
            for {set gy [expr {[$shape yMin] / $bucket}]} {$gy <= [$shape yMax] / $bucket} {incr gy} {
                lappend clock_grid($layer,$gx,$gy) $box
            }
        }
    }
}
array set memory_grid {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer ni {Metal1 Metal2 Metal3 Metal4}} continue
        set rect [odb::Rect]
        $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
        $transform apply $rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        for {set gx [expr {[$rect xMin] / $bucket}]} {$gx <= [$rect xMax] / $bucket} {incr gx} {
            for {set gy [expr {[$rect yMin] / $bucket}]} {$gy <= [$rect yMax] / $bucket} {incr gy} {
                lappend memory_grid($layer,$gx,$gy) $box
            }
        }
    }
}
set near_clock 0
set in_memory 0
set space [expr {round($clock_space * $dbu) - 1}]
foreach layer $metal_layers {
    set shapes($layer) 0
    set covered($layer) 0.0
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    incr shapes($layer)
    set covered($layer) [expr {$covered($layer) + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    if {$layer ni $refill_layers} continue
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set index [dict get $metal_index $layer]
    foreach neighbour [lrange $metal_layers [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
        for {set gx [expr {($x0 - $space) / $bucket}]} {$gx <= ($x1 + $space) / $bucket} {incr gx} {
            for {set gy [expr {($y0 - $space) / $bucket}]} {$gy <= ($y1 + $space) / $bucket} {incr gy} {
                if {![info exists clock_grid($neighbour,$gx,$gy)]} continue
                foreach clock_box $clock_grid($neighbour,$gx,$gy) {
                    lassign $clock_box cx0 cy0 cx1 cy1
                    if {$x0 < $cx1 + $space && $x1 > $cx0 - $space && $y0 < $cy1 + $space && $y1 > $cy0 - $space} {
                        incr near_clock
                        break
                    }
                }
            }
        }
    }
    set key $layer,[expr {$x0 / $bucket}],[expr {$y0 / $bucket}]
    if {[info exists memory_grid($key)]} {
        foreach memory_box $memory_grid($key) {
            lassign $memory_box ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
                incr in_memory
                break
            }
        }
    }
}
foreach layer $metal_layers {
    puts [format "refill: %-9s %7d shapes, %9.0f um2%s" $layer $shapes($layer) $covered($layer) \
        [expr {$layer in $refill_layers ? ", drawn again" : ", as in 1.3"}]]
}
if {$shapes(TopMetal2) > 0} {
    error "refill: $shapes(TopMetal2) TopMetal2 fill shapes are left"
}
if {$near_clock > 0} {
    error "refill: $near_clock new fill shapes lie nearer than $clock_space um to a clock shape"
}
if {$in_memory > 0} {
    error "refill: $in_memory new fill shapes lie inside a memory's obstruction"
}
puts "refill: no new fill within $clock_space um of a clock wire or inside a memory's obstruction"

save_stage final
write_verilog $out_dir/final.v
