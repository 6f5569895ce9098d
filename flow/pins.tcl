# Pin placement

source flow/open.tcl
source $::env(OUTLINE)

set revision $::env(REVISION)
set west_edge [expr {$revision eq "a" ? 0.0 : $strip}]

# Find the macros' extent by master
set small_east 0.0
set south_west $outline_width
set west_bottom $outline_height
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {[string match RM_IHPSG13_1P_512x64_* [$master getName]]} {
        if {$left > $corner_x} {
            set south_west [expr {min($south_west, $left)}]
        } else {
            set west_bottom [expr {min($west_bottom, $bottom)}]
        }
    } else {
        set small_east [expr {max($small_east, $right)}]
    }
}

# Place one pin just inside an edge
# A pin's shape is centred on its location, so the location sits half a pin inside the edge.
proc edge_pin {name edge position} {
    set half 0.36
    switch $edge {
        south { place_pin -pin_name $name -layer $::pin_layer_horizontal_edge -location [list $position $half] }
        notch_south { place_pin -pin_name $name -layer $::pin_layer_horizontal_edge -location [list $position [expr {$::corner_y - $half}]] }
        notch_west { place_pin -pin_name $name -layer $::pin_layer_vertical_edge -location [list [expr {$::corner_x - $half}] $position] }
        west { place_pin -pin_name $name -layer $::pin_layer_vertical_edge -location [list [expr {$::west_edge + $half}] $position] }
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Features on both notch edges at the inside corner
set notch_south_pins [concat feature_valid feature_ready [lrange [bus feature_data 32] 0 15]]
set notch_west_pins [lrange [bus feature_data 32] 16 31]
set x [expr {$corner_x + 10.08}]
foreach name $notch_south_pins {
    edge_pin $name notch_south $x
    set x [expr {$x + $pin_pitch}]
}
set y [expr {$corner_y + 10.08}]
foreach name $notch_west_pins {
    edge_pin $name notch_west $y
    set y [expr {$y + 3.78}]
}
if {$x - $corner_x > $feature_pin_reach || $y - $corner_y > $feature_pin_reach} {
    error "pins: feature pins reach past $feature_pin_reach um from the inside corner"
}

# South edge between the small memories and the south stack
# The test pins sit at the west end, then the weight load, the clock and frame pins, and the results.
set south_pins [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8] \
    weight_valid weight_ready weight_first [bus weight_data 32] \
    clk rst_n frame_start frame_done \
    result_ready result_valid [bus result_data 32]]
set window_left [expr {$small_east + $macro_halo}]
set window_right [expr {$south_west - $macro_halo}]
set gaps [expr {[llength $south_pins] - 1}]
set south_pitch [expr {min($pin_pitch, floor(($window_right - $window_left) / $gaps / 0.48) * 0.48)}]
if {$south_pitch < 0.96} {
    error "pins: [llength $south_pins] south pins do not fit between $window_left and $window_right um"
}
set span [expr {$gaps * $south_pitch}]
set x [expr {round(($window_left + $window_right - $span) / 2.0 / 0.48) * 0.48}]
foreach name $south_pins {
    edge_pin $name south $x
    set x [expr {$x + $south_pitch}]
}
puts [format "pins: %d south pins at a pitch of %.2f um from x = %.2f um" [llength $south_pins] $south_pitch \
    [expr {$x - $south_pitch - $span}]]

# Ring on the west edge below the west stack, in a fixed order
set y [expr {floor(($west_bottom - $macro_halo - 40.0) / 0.42) * 0.42}]
foreach name {ring_clk ring_rst_n ring_shift ring_update ring_in ring_out} {
    edge_pin $name west $y
    set y [expr {$y - 3.78}]
}

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: no pin for $unplaced"
}

save_stage 1_2_pins
