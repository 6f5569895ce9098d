# Hand-off layout views of one revision

proc fail {message} {
    puts "FAIL read-views: $message"
    exit 1
}

# Check the inputs
foreach variable {TOP TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS BLOCK_LEF NETLIST SPEF DIE_BOX NOTCH_CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach variable {TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS BLOCK_LEF NETLIST SPEF} {
    foreach path $::env($variable) {
        if {![file readable $path]} {
            fail "$path ($variable) is missing"
        }
    }
}
set top $::env(TOP)
set view [file rootname [file tail $::env(BLOCK_LEF)]]
puts "read_layout_views: reading the abstract of $view"

# Read the kit and the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set block_lib [$db findLib $view]
if {$block_lib eq "NULL" || [set master [$block_lib findMaster $top]] eq "NULL"} {
    fail "$::env(BLOCK_LEF) has no macro $top"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Rectangles as {x0 y0 x1 y1} in database units
proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} {
        return 0
    }
    return [expr {wide($width) * $height}]
}

proc area_um2 {area} {
    return [format %.1f [expr {$area / double($::dbu) / $::dbu}]]
}

# Name lists with runs of bus bits shortened to a range
proc shorten {names} {
    set out {}
    set base ""
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && $bus eq $base && abs($bit - $last) == 1
            && ($step == 0 || $bit - $last == $step)} {
            set step [expr {$bit - $last}]
            set last $bit
            continue
        }
        if {$base ne ""} {
            lappend out [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
            set base ""
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set base $bus
            set first $bit
            set last $bit
            set step 0
        } else {
            lappend out $name
        }
    }
    if {$base ne ""} {
        lappend out [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
    }
    return [join $out ", "]
}

# Print the macro
lassign [$master getOrigin] origin_x origin_y
set width [$master getWidth]
set height [$master getHeight]
puts "read-views: $view: macro $top, class [$master getType], size [um $width] x [um $height] um,\
origin ([um $origin_x], [um $origin_y])"

# Set the die from the floorplan
# The notch takes the north-east corner of the die box, from the inside corner given.
set die [lmap value $::env(DIE_BOX) {to_dbu $value}]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign [lmap value $::env(NOTCH_CORNER) {to_dbu $value}] corner_x corner_y
set notch [list $corner_x $corner_y $die_x1 $die_y1]
set macro_box [list 0 0 $width $height]
puts "  die box ([um $die_x0], [um $die_y0]) to ([um $die_x1], [um $die_y1]), notch from ([um $corner_x], [um $corner_y])"
if {$die ne $macro_box} {
    puts "read-views: $view: note: the macro box (0, 0) to ([um $width], [um $height]) is not the die box\
([um $die_x0], [um $die_y0]) to ([um $die_x1], [um $die_y1])"
}

# Read the outline drawn on the overlap layer
set outline_area 0
set outline_shapes 0
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        set outline_area [expr {$outline_area + [overlap_area [box_of $box] [box_of $box]]}]
        incr outline_shapes
    }
}
set die_area [expr {wide($die_x1 - $die_x0) * ($die_y1 - $die_y0) - [overlap_area $notch $die]}]
if {$outline_shapes} {
    puts "  outline on the overlap layer: [area_um2 $outline_area] um2 in $outline_shapes rectangles,\
die less notch [area_um2 $die_area] um2"
} else {
    puts "  outline on the overlap layer: none"
}

# Sort the pins by edge
# A pin belongs to an edge when its shapes reach that edge of the die or of the notch.
proc edge_of {box} {
    global die_x0 die_y0 die_x1 die_y1 corner_x corner_y
    lassign $box x0 y0 x1 y1
    if {$y1 == $corner_y && $x0 >= $corner_x} {
        return "notch south-facing"
    }
    if {$x1 == $corner_x && $y0 >= $corner_y} {
        return "notch west-facing"
    }
    if {$y0 == $die_y0} {
        return south
    }
    if {$x0 == $die_x0} {
        return west
    }
    if {$y1 == $die_y1} {
        return north
    }
    if {$x1 == $die_x1} {
        return east
    }
    return "no edge"
}

set edges {}
set supply {}
set off_boundary {}
set pins_in_notch {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend shapes [list [$layer getName] [box_of $box]]
        }
    }
    if {![llength $shapes]} {
        fail "pin $name of the abstract has no shapes"
    }
    foreach shape $shapes {
        if {[overlap_area [lindex $shape 1] $notch] > 0} {
            lappend pins_in_notch $name
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
            dict incr supply "$name [lindex $shape 0]"
        }
        continue
    }
    set layer [lindex $shapes 0 0]
    set box [lindex $shapes 0 1]
    set edge [edge_of $box]
    lassign $box x0 y0 x1 y1
    switch -- $edge {
        south - "notch south-facing" { set place $x0 }
        west - "notch west-facing" { set place [expr {-$y0}] }
        default { set place [expr {$x0 + $y0}] }
    }
    dict lappend edges [list $edge $layer] [list $place $name]
    if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height && $edge ni {"notch south-facing" "notch west-facing"}} {
        lappend off_boundary "$name ([um $x0], [um $y0])"
    }
}

# Print the pins by edge and layer
set signal_pins 0
set rows {}
set counts {}
foreach edge {south west north east "notch south-facing" "notch west-facing" "no edge"} {
    dict for {key places} $edges {
        lassign $key pin_edge layer
        if {$pin_edge ne $edge} continue
        set names [lmap place [lsort -integer -index 0 $places] {lindex $place 1}]
        incr signal_pins [llength $names]
        lappend counts "$edge [llength $names] on $layer"
        lappend rows [format "  %-19s %-9s %4d  %s" $edge $layer [llength $names] [shorten $names]]
    }
}
dict for {key count} $supply {
    lassign $key name layer
    lappend counts "$name $count shapes on $layer"
    lappend rows [format "  %-19s %-9s %4d  shapes" "supply $name" $layer $count]
}
puts "read-views: $view: $signal_pins signal pins, [join $counts {, }]"
puts [join $rows "\n"]
if {[llength $off_boundary]} {
    puts "read-views: $view: note: [llength $off_boundary] pins lie inside the macro box, off its boundary:\
[join [lrange $off_boundary 0 7] {, }][expr {[llength $off_boundary] > 8 ? ", ..." : ""}]"
}

# Sum the obstructions by layer
set layers {}
set in_notch {}
set outside_die {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set shape [box_of $box]
    set area [overlap_area $shape $shape]
    dict update layers $layer entry {
        lassign [expr {[info exists entry] ? $entry : {0 0}}] count total
        set entry [list [incr count] [expr {$total + $area}]]
    }
    set notch_area [overlap_area $shape $notch]
    if {$notch_area > 0} {
        dict lappend in_notch $layer $notch_area
    }
    set outside [expr {$area - [overlap_area $shape $die]}]
    if {$outside > 0} {
        dict lappend outside_die $layer $outside
    }
}
puts "Obstructions by layer, area summed over the rectangles"
dict for {layer entry} $layers {
    lassign $entry count total
    puts [format "  %-9s %6d  %12s um2" $layer $count [area_um2 $total]]
}

# Report the notch, which the chip uses
proc describe {found} {
    set parts {}
    dict for {layer areas} $found {
        lappend parts "$layer [llength $areas] ([area_um2 [tcl::mathop::+ {*}$areas]] um2)"
    }
    return [join $parts ", "]
}
if {[dict size $in_notch] || [llength $pins_in_notch]} {
    set notch_state "not free"
    puts "read-views: $view: notch not free: obstructions [describe $in_notch], pins [llength $pins_in_notch]"
} else {
    set notch_state "free"
    puts "read-views: $view: notch free, no obstruction or pin in it"
}
if {[dict size $outside_die]} {
    puts "read-views: $view: note: obstructions outside the die box: [describe $outside_die]"
}

# Read the netlist on the slow corner
puts "read_layout_views: reading the netlist and the SPEF of $view"
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
if {[catch {link_design $top} message]} {
    fail "$::env(NETLIST) does not link: $message"
}
set block [ord::get_db_block]

# Count the instances by kind
set macro_libs [lmap lef $::env(MACRO_LEFS) {file rootname [file tail $lef]}]
set cell_lib [file rootname [file tail $::env(CELL_LEF)]]
set kinds {}
set memories {}
foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    set lib_name [[$inst_master getLib] getName]
    if {$lib_name eq $cell_lib} {
        dict incr kinds [string tolower [$inst_master getType]]
    } elseif {$lib_name in $macro_libs} {
        dict incr memories [$inst_master getName]
    } else {
        dict incr kinds "other [$inst_master getName]"
    }
}
# Find instances without a master or a timing model
# Fill and antenna cells need no timing model, every other instance does.
set network_count [llength [get_cells -hierarchical *]]
set unlinked {}
set untimed {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
        lappend unlinked [get_full_name $cell]
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        lappend untimed [get_full_name $cell]
    }
}
set standard_cells 0
dict for {kind count} $kinds {
    if {![string match other* $kind]} {
        incr standard_cells $count
    }
}
set memory_count [tcl::mathop::+ 0 {*}[dict values $memories]]
puts "read-views: $view: [llength [$block getInsts]] instances linked of $network_count in the netlist,\
$standard_cells standard cells, $memory_count memories, [llength $unlinked] unlinked,\
[llength $untimed] without a timing model"
dict for {kind count} $kinds {
    puts [format "  %-32s %7d" $kind $count]
}
dict for {name count} $memories {
    puts [format "  %-32s %7d" $name $count]
}
if {[llength $unlinked] || [llength [$block getInsts]] != $network_count} {
    fail "[llength $unlinked] instances unlinked, first [lindex $unlinked 0]"
}
if {[llength $untimed]} {
    fail "[llength $untimed] instances have no timing model, first [lindex $untimed 0]"
}
if {[dict keys $kinds other*] ne ""} {
    fail "instances of masters from neither the cell nor the memory views: [dict keys $kinds other*]"
}

# Write the port list for the timing reading
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
if {[info exists ::env(PORTS_OUT)] && $::env(PORTS_OUT) ne ""} {
    set out [open $::env(PORTS_OUT) w]
    dict for {name direction} $ports {
        puts $out "$name $direction"
    }
    close $out
}

# Compare the abstract's pins with the netlist's ports
set differences {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $ports $name]} {
        lappend differences "$name only in the abstract"
    } elseif {[dict get $ports $name] ne $direction} {
        lappend differences "$name is [dict get $ports $name] in the netlist, $direction in the abstract"
    }
    dict unset ports $name
}
foreach name [dict keys $ports] {
    lappend differences "$name only in the netlist"
}
if {[llength $differences]} {
    fail "the abstract and the netlist differ in [llength $differences] pins: [join [lrange $differences 0 7] {; }]"
}
puts "read-views: $view: the abstract's pins match the netlist's $signal_pins ports"

# Annotate the nets from the SPEF
read_spef $::env(SPEF)
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}

# Sort the unannotated drivers
# A driver whose net has no load, or that drives no net at all as a spare cell's output does, has no wire to
# extract, so it is listed but does not fail the reading.
# A driver that cannot be found again is counted as unannotated.
set section ""
set unannotated {}
set partial {}
set no_load {}
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {$section eq "partially unannotated"} {
        lappend partial $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads -1
    if {$net ne "" && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    } elseif {$pin ne ""} {
        set loads 0
    }
    if {$loads != 0} {
        lappend unannotated $name
    } else {
        lappend no_load $name
    }
}
set net_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        incr net_count
    }
}
puts "read-views: $view: SPEF [file tail $::env(SPEF)] on $net_count signal nets, drivers with a load\
[llength $unannotated] unannotated and [llength $partial] partly annotated, [llength $no_load] drivers without load"
if {[llength $no_load]} {
    puts "  drivers without load: [shorten [lsort -dictionary $no_load]]"
}
if {[llength $unannotated] || [llength $partial]} {
    fail "the SPEF leaves [llength $unannotated] drivers with a load unannotated and [llength $partial] partly\
annotated, first [lindex [concat $unannotated $partial] 0]"
}

puts "read_layout_views: read every layout view of $view"
