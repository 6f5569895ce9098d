# Pin access repair

source flow/open.tcl

set_routing_layers -signal $route_layers

# Read the single-net markers of OpenROAD's routing check
# The router closes some pin accesses with a small patch beside the via. Its own check passes them, and
# OpenROAD's reports them as width or spacing faults on that one net.
set markers {}
set report [open $::env(MARKERS) r]
set type ""
set nets {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        set nets {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
        set nets [regexp -all -inline {net:(\S+)} $sources]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        if {[llength $nets] == 2} {
            lappend markers [list [lindex $nets 1] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $type $layer \
                [list $x1 $y1 $x2 $y2]]
        } else {
            puts "access: left $type on $layer at ($x1, $y1), which does not lie on one net"
        }
    }
}
close $report
puts "access: [llength $markers] single-net markers"

# Find the cell whose pin lies under each marker
# A marker with no cell pin near it lies on the net's own wiring, so that net is routed again instead.
set cells {}
set reroute {}
set keepouts {}
foreach marker $markers {
    lassign $marker net_name x y type layer spot
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "access: no net $net_name in the database"
    }
    set nearest ""
    set best $access_reach
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set distance [expr {hypot([$box xCenter] / double($dbu) - $x, [$box yCenter] / double($dbu) - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [$iterm getInst]
        }
    }
    if {$nearest eq "" || [[$nearest getMaster] isBlock]} {
        puts "access: no cell pin of $net_name within $access_reach um of ($x, $y), so the net is routed again"
        if {$net ni $reroute} {
            lappend reroute $net
        }
        lappend keepouts [list $layer {*}$spot]
        continue
    }
    if {$nearest ni $cells} {
        lappend cells $nearest
        puts "access: [$nearest getName] ([[$nearest getMaster] getName]) for $type on $layer at ($x, $y)"
    }
}

# Mirror each cell in the first round
# Mirroring keeps the footprint, so no cell or filler moves.
set mirror {R0 MY MY R0 MX R180 R180 MX}
if {$::env(ACCESS_MOVE) eq "mirror"} {
    foreach inst $cells {
        set box [$inst getBBox]
        set left [$box xMin]
        set bottom [$box yMin]
        $inst setOrient [dict get $mirror [$inst getOrient]]
        set box [$inst getBBox]
        lassign [$inst getLocation] x_origin y_origin
        $inst setLocation [expr {$x_origin + $left - [$box xMin]}] [expr {$y_origin + $bottom - [$box yMin]}]
        set box [$inst getBBox]
        if {[$box xMin] != $left || [$box yMin] != $bottom} {
            error "access: [$inst getName] moved when mirrored"
        }
    }
    set moved $cells
}

# Shift each cell by one site in the second round
# A pin that is mirrored onto the same spot keeps its fault, so the cell moves along the row instead.
if {$::env(ACCESS_MOVE) eq "shift"} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    remove_fillers
    set site [expr {round($site_width * $dbu)}]
    foreach inst $cells {
        lassign [$inst getLocation] x_origin y_origin
        $inst setLocation [expr {$x_origin + $site}] $y_origin
    }
    detailed_placement
    filler_placement $fill_cells
    global_connect
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
            lappend moved $inst
        }
    }
}

# Route the moved cells' nets and the marked nets again
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {$net ni $reroute} {
            lappend reroute $net
        }
    }
}
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "access: [llength $moved] cells moved by $::env(ACCESS_MOVE), [llength $reroute] nets to route again"

# Keep the new route off each marked spot of a net that is routed again
# The router is deterministic, so without a blockage it draws the same faulty jog again. Each blockage is
# removed once the nets are routed.
set blockages {}
foreach keepout $keepouts {
    lassign $keepout layer x1 y1 x2 y2
    set margin 0.2
    lappend blockages [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
        [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
        [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
    puts "access: blocked $layer at ($x1, $y1) to ($x2, $y2) while the marked nets are routed again"
}

if {[llength $reroute] > 0} {
    check_placement
    detailed_route -output_drc $::env(BUILD_DIR)/reports/$::env(ACCESS_STAGE)_drc.rpt -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    check_antennas -report_file $::env(BUILD_DIR)/reports/$::env(ACCESS_STAGE)_antennas.rpt
    global_connect
}
save_stage $::env(ACCESS_STAGE)
