# Spare cells

source $::env(OUTLINE)
set revision $::env(REVISION)

# Find the core of revision A and of this revision
set core_south $core_margin_y
set core_north [expr {$outline_height - $core_margin_y}]
set core_east [expr {$outline_width - $core_margin_x}]
set core_corner_x [expr {$corner_x - $core_margin_x}]
set core_corner_y [expr {$corner_y - $core_margin_y}]
set core_west_a $core_margin_x
set core_west [expr {($revision eq "b" ? $strip : 0.0) + $core_margin_x}]

# Collect the macro halos and the channel mouths
# Both revisions place the memories and their mouths at the same points, so these boxes hold for A and B alike.
proc spare_box {box margin} {
    set dbu $::dbu
    list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
        [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [spare_box [$inst getBBox] $macro_halo]
    }
}
set mouth_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend mouth_boxes [spare_box [$blockage getBBox] 0.0]
    }
}
if {[llength $macro_boxes] != 10} {
    error "spares: found [llength $macro_boxes] macros, expected 10"
}

# Test a point against a list of boxes
proc spare_in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Test a point against the L core with a given west edge and the halos
proc spare_row_point {x y west} {
    if {$x < $west || $x > $::core_east || $y < $::core_south || $y > $::core_north} {
        return 0
    }
    if {$x > $::core_corner_x && $y > $::core_corner_y} {
        return 0
    }
    expr {![spare_in_boxes $x $y $::macro_boxes]}
}

# Test room for a cluster, two rows high and about 24 um wide, outside the channel mouths
proc spare_site_point {x y west} {
    foreach dy [list 0.0 $::row_height] {
        foreach dx {-12.0 0.0 12.0} {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {![spare_row_point $px $py $west] || [spare_in_boxes $px $py $::mouth_boxes]} {
                return 0
            }
        }
    }
    return 1
}

# Find the nearest of a list of points
proc spare_nearest {x y points} {
    set best -1
    set best_distance 1e30
    set index 0
    foreach {px py} $points {
        set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best [expr {sqrt($best_distance)}]]
}

# Find the nearest point that keeps a spacing from every taken point
proc spare_nearest_apart {x y points taken spacing} {
    set order {}
    foreach {px py} $points {
        lappend order [list [expr {hypot($px - $x, $py - $y)}] $px $py]
    }
    foreach candidate [lsort -real -index 0 $order] {
        lassign $candidate distance px py
        set apart 1
        foreach point $taken {
            lassign $point tx ty
            if {hypot($px - $tx, $py - $ty) < $spacing} {
                set apart 0
                break
            }
        }
        if {$apart} {
            return [list $px $py]
        }
    }
    error "spares: no free row lies $spacing um from every cluster"
}

# Sample the free rows of revision A every third row and every 10 um
# Clusters go only where they fit outside the channel mouths, which are kept clear for the routes.
set sample_step 10.0
set row_step [expr {3 * $row_height}]
set samples_a {}
set sites_a {}
for {set y [expr {$core_south + $row_height / 2}]} {$y < $core_north} {set y [expr {$y + $row_step}]} {
    for {set x $core_west_a} {$x <= $core_east + 1e-6} {set x [expr {$x + $sample_step}]} {
        if {![spare_row_point $x $y $core_west_a]} continue
        lappend samples_a $x $y
        if {[spare_site_point $x $y $core_west_a]} {
            lappend sites_a $x $y
        }
    }
}

# Lay a grid over the core of revision A
# A cell of 215 by 200 um or less leaves every open row within 147 um of a grid point, so the points
# moved off the macros have a little room under the 150 um reach.
set spare_pitch_x 215.0
set spare_pitch_y 200.0
set spare_reach 150.0
set spare_reach_limit 160.0
set spare_spacing 40.0
set columns [expr {int(ceil(($core_east - $core_west_a) / $spare_pitch_x))}]
set grid_rows [expr {int(ceil(($core_north - $core_south) / $spare_pitch_y))}]
set step_x [expr {($core_east - $core_west_a) / $columns}]
set step_y [expr {($core_north - $core_south) / $grid_rows}]
set grid {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_west_a + ($column + 0.5) * $step_x}]
        set y [expr {$core_south + ($row + 0.5) * $step_y}]
        if {$x <= $core_corner_x || $y <= $core_corner_y} {
            lappend grid [list $x $y]
        }
    }
}

# Move each grid point on a macro to the nearest free row, apart from the other points
set clusters {}
set moved {}
foreach point $grid {
    lassign $point x y
    if {[spare_site_point $x $y $core_west_a]} {
        lappend clusters $point
        lappend moved 0
    } else {
        lappend clusters {}
        lappend moved 1
    }
}
set taken [lsearch -all -inline -not -exact $clusters {}]
foreach index [lsearch -all -exact $moved 1] {
    lassign [lindex $grid $index] x y
    set site [spare_nearest_apart $x $y $sites_a $taken $spare_spacing]
    lset clusters $index $site
    lappend taken $site
}

# Find each sample's nearest cluster
proc spare_owners {samples clusters} {
    set owners {}
    set distances {}
    set points [concat {*}$clusters]
    foreach {x y} $samples {
        lassign [spare_nearest $x $y $points] owner distance
        lappend owners $owner
        lappend distances $distance
    }
    return [list $owners $distances]
}

# Drop moved points whose rows are in reach without them
# The last moved point goes first, and a point goes only if every row it served stays within the reach.
lassign [spare_owners $samples_a $clusters] owners distances
for {set index [expr {[llength $clusters] - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $moved $index]} continue
    set others [lreplace $clusters $index $index]
    set others_flat [concat {*}$others]
    set updates {}
    set covered 1
    set sample 0
    foreach {x y} $samples_a {
        if {[lindex $owners $sample] == $index} {
            lassign [spare_nearest $x $y $others_flat] owner distance
            if {$distance > $spare_reach} {
                set covered 0
                break
            }
            lappend updates $sample $owner $distance
        }
        incr sample
    }
    if {!$covered} continue
    set clusters $others
    set moved [lreplace $moved $index $index]
    foreach {sample owner distance} $updates {
        lset owners $sample $owner
        lset distances $sample $distance
    }
    set owners [lmap owner $owners {expr {$owner > $index ? $owner - 1 : $owner}}]
}
set reach_a [tcl::mathfunc::max {*}$distances]
puts [format "spares: grid of %d by %d points at %.1f by %.1f um, %d in the L core, %d clusters after moves and drops,\
    reach %.1f um over revision A's rows" $columns $grid_rows $step_x $step_y [llength $grid] [llength $clusters] $reach_a]

# Sample the rows of this revision and the sites for clusters
set samples {}
set sites {}
set row_tops {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    dict set row_tops [$box yMin] [$row getOrient]
    if {round(($y0 - $core_south) / $row_height) % 3 != 0} continue
    set y [expr {$y0 + $row_height / 2}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    for {set x $x0} {$x < $x1 + $sample_step} {set x [expr {$x + $sample_step}]} {
        set x [expr {min($x, $x1)}]
        lappend samples $x $y
        if {[spare_site_point $x $y $core_west]} {
            lappend sites $x $y
        }
    }
}

# Bring clusters west of this revision's core into its rows
set shifted 0
for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] x y
    if {$x >= $core_west} continue
    lset clusters $index [spare_nearest_apart $x $y $sites [lreplace $clusters $index $index] $spare_spacing]
    incr shifted
}

# Add the cluster by the configuration ring's registers
# The ring's registers are those on the ring_clk port's net, found where global placement put them.
set ring_x 0.0
set ring_y 0.0
set ring_registers 0
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    set ring_x [expr {$ring_x + [$box xCenter] / double($dbu)}]
    set ring_y [expr {$ring_y + [$box yCenter] / double($dbu)}]
    incr ring_registers
}
if {$ring_registers == 0} {
    error "spares: no register found on ring_clk"
}
set ring_x [expr {$ring_x / $ring_registers}]
set ring_y [expr {$ring_y / $ring_registers}]
lappend clusters [spare_nearest_apart $ring_x $ring_y $sites $clusters $spare_spacing]
puts [format "spares: %d ring_clk registers centred at (%.1f, %.1f), cluster %d at (%.1f, %.1f)" $ring_registers \
    $ring_x $ring_y [expr {[llength $clusters] - 1}] {*}[lindex $clusters end]]

# Check the reach over this revision's rows
lassign [spare_owners $samples $clusters] owners distances
set reach [tcl::mathfunc::max {*}$distances]
set far [lsearch -exact -real $distances $reach]
puts [format "spares: revision %s, %d clusters, %d moved into the core, largest distance from a row to its cluster\
    %.1f um at (%.1f, %.1f)" $revision [llength $clusters] $shifted $reach \
    {*}[lrange $samples [expr {2 * $far}] [expr {2 * $far + 1}]]]
if {$reach > $spare_reach_limit} {
    error [format "spares: a row lies %.1f um from its nearest cluster, more than %.0f um" $reach $spare_reach_limit]
}

# List the cells of a cluster and the level on each input
# The inverter pair also serves as the cluster's buffer. Every flip-flop input is held low but
# the active-low reset, which is held high.
set spare_kit {
    inv     sg13g2_inv_1     2 {A 0}
    nand2   sg13g2_nand2_1   1 {A 1 B 1}
    nor2    sg13g2_nor2_1    1 {A 0 B 0}
    a21oi   sg13g2_a21oi_1   1 {A1 0 A2 0 B1 0}
    o21ai   sg13g2_o21ai_1   1 {A1 1 A2 1 B1 1}
    xor2    sg13g2_xor2_1    1 {A 0 B 0}
    mux2    sg13g2_mux2_1    1 {A0 0 A1 0 S 0}
    sdfrbpq sg13g2_sdfrbpq_1 1 {D 0 SCD 0 SCE 0 CLK 0 RESET_B 1}
}
set tie_fanout 8
set tie_cells {0 {tielo sg13g2_tielo L_LO} 1 {tiehi sg13g2_tiehi L_HI}}

# Make each cluster, two rows high, by its point
# The cells are left PLACED, so detailed placement moves them onto free sites.
set db [ord::get_db]
set kinds {}
set spare_area 0.0
set logic_cells {}
set flops {}
set site [expr {round($site_width * $dbu)}]
set cluster_number 0
foreach cluster $clusters {
    lassign $cluster x y
    set row_y [expr {round(($core_south + floor(($y - $core_south) / $row_height) * $row_height) * $dbu)}]
    set upper_y [expr {$row_y + round($row_height * $dbu)}]
    if {![dict exists $row_tops $upper_y]} {
        set upper_y [expr {$row_y - round($row_height * $dbu)}]
    }
    set start_x [expr {round(($x - 11.0) * $dbu / $site) * $site}]
    set cursor [dict create $row_y $start_x $upper_y $start_x]
    set pins {0 {} 1 {}}
    set cells {}

    foreach {kind master_name count levels} $spare_kit {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${cluster_number}_${kind}_$index"]
            lappend cells $inst
            foreach {pin level} $levels {
                dict lappend pins $level [$inst findITerm $pin]
            }
            if {$kind eq "sdfrbpq"} {
                lappend flops $inst
            } else {
                lappend logic_cells $inst
            }
            dict incr kinds $kind
        }
    }

    # Tie the inputs, at most tie_fanout to a tie cell
    foreach level {0 1} {
        lassign [dict get $tie_cells $level] kind master_name output
        set loads [dict get $pins $level]
        for {set index 0} {$index * $tie_fanout < [llength $loads]} {incr index} {
            set tie [odb::dbInst_create $block [$db findMaster $master_name] "spare_${cluster_number}_${kind}_$index"]
            set net [odb::dbNet_create $block "spare_${cluster_number}_${kind}_net_$index"]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend cells $tie
            lappend logic_cells $tie
            dict incr kinds $kind
        }
    }

    # Place the flip-flop and ties on one row and the gates on the other
    foreach inst $cells {
        set master [$inst getMaster]
        set row [expr {[string match *sdf* [$master getName]] || [string match *tie* [$master getName]] ? $row_y : $upper_y}]
        set location [dict get $cursor $row]
        $inst setOrient [dict get $row_tops $row]
        $inst setLocation $location $row
        $inst setPlacementStatus PLACED
        dict set cursor $row [expr {$location + [$master getWidth]}]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr cluster_number
}
global_connect

# Keep the repairs off the spare gates and ties
# The flip-flops stay touchable, because the clock tree builder stops on a dont_touch register.
set_dont_touch [get_cells -filter "ref_name != sg13g2_sdfrbpq_1" spare_*]
set untouched 0
foreach inst $logic_cells {
    incr untouched [$inst isDoNotTouch]
}
if {$untouched != [llength $logic_cells]} {
    error "spares: dont_touch took on $untouched of [llength $logic_cells] spare gates and ties"
}

# Report the spare set
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set kind_counts [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]
puts [format "spares: %d clusters, %d cells (%s)" [llength $clusters] [expr {[llength $logic_cells] + [llength $flops]}] \
    $kind_counts]
puts [format "spares: %.0f um2, %.2f%% of the %.0f um2 of synthesized cells and %.2f%% of the %.0f um2 placed" \
    $spare_area [expr {100.0 * $spare_area / $synthesized_area}] $synthesized_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
