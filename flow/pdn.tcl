# Power grid

source flow/open.tcl

# Connect the supplies
# The memories' array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails reach the TopMetal1 straps through via stacks. TopMetal1 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Supply straps of a memory
# Returns {net y} pairs in the memory's own coordinates. VDD straps cross the VDD! and VDDARRAY! bands
# at least twice each, and VSS straps lie between them, where the full-height VSS! bands are.
proc memory_straps {master} {
    set dbu $::dbu
    set supply {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ni {VDD! VDDARRAY!}} continue
        set low 1e9
        set shortest 1e9
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                set shortest [expr {min($shortest, [$box yMax] - [$box yMin])}]
                set low [expr {min($low, [$box yMin])}]
            }
        }
        set span [expr {$shortest / double($dbu)}]
        set count [expr {max(2, int($span / $::macro_strap_pitch))}]
        for {set index 0} {$index < $count} {incr index} {
            lappend supply [expr {$low / double($dbu) + $span * ($index + 0.5) / $count}]
        }
    }
    set supply [lsort -real $supply]
    set straps {}
    foreach y $supply {
        lappend straps VDD $y
    }
    foreach y [lrange $supply 0 end-1] next [lrange $supply 1 end] {
        lappend straps VSS [expr {($y + $next) / 2.0}]
    }
    return $straps
}

# Build one grid per memory
# The straps are placed from each memory's origin and orientation.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set height [expr {[$master getHeight] / double($dbu)}]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]

    define_pdn_grid -name $name -macro -instances [string map {. \.} $name] -grid_over_boundary -halo $macro_grid_halo
    foreach {net y} [memory_straps $master] {
        if {$mirrored} {
            set y [expr {$height - $y}]
        }
        add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width -pitch $height \
            -offset [format %.2f $y] -number_of_straps 1 -nets $net
    }
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 1_3_pdn
