# Floorplan

source flow/open.tcl

set revision $::env(REVISION)

# Snap to a grid
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}
proc snap_nearest {value grid} {
    expr {round($value / $grid) * $grid}
}

# Find one macro by master and name
proc find_macro {master_pattern name_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros of $master_pattern match $name_pattern, expected one"
    }
    return [lindex $found 0]
}

# Collect the memories
foreach lane {0 1 2 3} {
    foreach layer {0 1} {
        set weight($lane,$layer) [find_macro RM_IHPSG13_1P_512x64_* "*u_lane${lane}*u_weights_layer${layer}*"]
    }
}
set unit_memory [find_macro RM_IHPSG13_1P_256x64_* "*u_state_unit*u_unit_memory*"]
set hidden_memory [find_macro RM_IHPSG13_1P_64x64_* "*u_hidden_memory*"]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macro_count != 10} {
    error "floorplan: found $macro_count macros, expected 10"
}
set synthesized_area $cell_area
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
    puts "flow: trial outline for $::env(CELL_AREA) um2 of cells in place of [format %.0f $cell_area]"
    set cell_area $::env(CELL_AREA)
} else {
    puts "flow: outline for the frozen $outline_cell_area um2 of cells, synthesis now gives [format %.0f $cell_area]"
    set cell_area $outline_cell_area
}
set total_area [expr {$cell_area + $macro_area}]

# Stack heights
set weight_master [$weight(0,0) getMaster]
set macro_width [expr {[$weight_master getWidth] / double($dbu)}]
set weight_height [expr {[$weight_master getHeight] / double($dbu)}]
set upper_offset [snap_up [expr {$weight_height + $lane_channel}] $row_height]
set lane_offset [snap_up [expr {$upper_offset + $weight_height + $lane_gap}] $row_height]
set stack_inner [expr {$lane_offset + $upper_offset + $weight_height}]
set stack_height [expr {$stack_inner + 2 * $macro_halo}]

# Size the outline for revision A
# The box is square unless the west stack needs more height. If the cells are too few for that,
# the box stays square and the lowest west macro drops below the corner line.
# The core is the die less a margin of one row and eight sites, so rails and straps stay inside the die.
if {$revision eq "a"} {
    set notch_share [expr {$notch_width_share * $notch_height_share}]
    set box_area [expr {$total_area / $util_target(a) / (1.0 - $notch_share)}]
    set side [expr {sqrt($box_area)}]
    set stack_limit [expr {$stack_height / $notch_height_share}]
    set least_width [expr {($macro_width + $macro_halo + 2 * $core_margin_x) / $notch_width_share}]
    if {$side >= $stack_limit} {
        set height $side
    } elseif {$box_area / $stack_limit >= $least_width} {
        set height $stack_limit
    } else {
        set height $side
    }
    set width [expr {$box_area / $height}]
    if {$width < $least_width} {
        error "floorplan: outline $width um wide leaves no room for a weight macro under the notch"
    }
    set outline_height [expr {[snap_up $height $row_height] + 2 * $core_margin_y}]
    set outline_width [expr {[snap_up $width $site_width] + 2 * $core_margin_x}]
    set notch_height [snap_up [expr {$notch_height_share * $outline_height}] $row_height]
    set notch_width [snap_nearest [expr {$notch_width_share * $outline_width}] $site_width]
    set corner_x [expr {$outline_width - $notch_width}]
    set corner_y [expr {$outline_height - $notch_height}]
    set core_height [expr {$outline_height - 2 * $core_margin_y}]
    set core_area_a [expr {($outline_width - 2 * $core_margin_x) * $core_height - $notch_width * $notch_height}]
    set strip [snap_nearest [expr {($core_area_a - $total_area / $util_target(b)) / $core_height}] $site_width]

    set outline [open $::env(BUILD_DIR)/outline.tcl w]
    foreach name {cell_area synthesized_area macro_area outline_width outline_height corner_x corner_y strip} {
        puts $outline [list set $name [format %.4f [set $name]]]
    }
    close $outline
} else {
    source $::env(OUTLINE)
}

# Die and core corners
set west_edge [expr {$revision eq "a" ? 0.0 : $strip}]
set core_west [expr {$west_edge + $core_margin_x}]
set core_south $core_margin_y
set core_east [expr {$outline_width - $core_margin_x}]
set core_north [expr {$outline_height - $core_margin_y}]
set core_corner_x [expr {$corner_x - $core_margin_x}]
set core_corner_y [expr {$corner_y - $core_margin_y}]
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south) \
    - ($outline_width - $corner_x) * ($outline_height - $corner_y)}]
puts [format "flow: revision %s outline %.2f x %.2f um, notch corner (%.2f, %.2f), strip %.2f um" \
    $revision $outline_width $outline_height $corner_x $corner_y $strip]
puts [format "flow: cells %.0f um2, macros %.0f um2, core %.0f um2, starting utilization %.2f%%" \
    $synthesized_area $macro_area $core_area [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]]

# Make the L-shaped die, its core and its rows
set die [list $west_edge 0 $outline_width 0 $outline_width $corner_y $corner_x $corner_y \
    $corner_x $outline_height $west_edge $outline_height]
set core [list $core_west $core_south $core_east $core_south $core_east $core_corner_y $core_corner_x $core_corner_y \
    $core_corner_x $core_north $core_west $core_north]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# Make the routing tracks
# Metal1 to Metal5 follow the cells' grid rather than the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place one macro and its halo
proc place_memory {inst x y orient} {
    set dbu $::dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($::macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "flow: %s %s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Place the west stack of lanes 2 and 3
# Each lane's lower macro is mirrored so that both face the channel between them.
# Rows and sites count from the die's origin, so revision B keeps these places on its grid.
set west_x [expr {$core_margin_x + [snap_up [expr {$strip + $strip_margin}] $site_width]}]
set west_y [expr {min([snap_up [expr {$core_corner_y + $macro_halo}] $row_height], \
    [snap_down [expr {$core_north - $macro_halo - $stack_inner}] $row_height])}]
place_memory $weight(2,0) $west_x $west_y MX
place_memory $weight(2,1) $west_x [expr {$west_y + $upper_offset}] R0
place_memory $weight(3,0) $west_x [expr {$west_y + $lane_offset}] MX
place_memory $weight(3,1) $west_x [expr {$west_y + $lane_offset + $upper_offset}] R0

# Place the south stack of lanes 0 and 1 under the notch, flush east
set south_x [snap_down [expr {$core_east - $macro_width}] $site_width]
set south_y [snap_down [expr {$core_corner_y - $macro_halo - $stack_inner}] $row_height]
place_memory $weight(0,0) $south_x $south_y MX
place_memory $weight(0,1) $south_x [expr {$south_y + $upper_offset}] R0
place_memory $weight(1,0) $south_x [expr {$south_y + $lane_offset}] MX
place_memory $weight(1,1) $south_x [expr {$south_y + $lane_offset + $upper_offset}] R0

# Place the hidden and unit-state memories on the south edge, pins up
set hidden_height [expr {[[$hidden_memory getMaster] getHeight] / double($dbu)}]
place_memory $hidden_memory $west_x $core_south MX
place_memory $unit_memory $west_x [expr {$core_south + [snap_up [expr {$hidden_height + $small_memory_gap}] $row_height]}] MX

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the channel mouths softly
# Routes into a channel crowd at its open ends, so the placer keeps cells out of them.
foreach {x y} [list \
    $west_x $west_y \
    [expr {$west_x + $macro_width}] $west_y \
    $west_x [expr {$west_y + $lane_offset}] \
    [expr {$west_x + $macro_width}] [expr {$west_y + $lane_offset}] \
    $south_x $south_y \
    $south_x [expr {$south_y + $lane_offset}]] {
    set bottom [expr {$y + $weight_height}]
    set top [expr {$y + $upper_offset}]
    create_blockage -soft -region [list [expr {$x - $mouth_depth}] $bottom [expr {$x + $mouth_depth}] $top]
}

save_stage 1_1_floorplan
