# Scan chain stitching

source flow/open.tcl

set core_chains 7
set ring_chain 7
set grid_order 10

# Find the clock port behind a clock pin
# Clock gates pass their CLK input and buffers their only input, so the walk ends at a port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Index of a point along a Hilbert curve
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Collect the scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set by_name([$inst getName]) $inst
}

# Join each synchronizer's first stage to its second
# The first stage shifts straight into the second, whose data input is on the same net, so no chain ends
# on a first stage and no first stage gets another load.
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin])}]
set die_height [expr {double([$die yMax] - [$die yMin])}]
set grid_last [expr {(1 << $grid_order) - 1}]
set units(clk) {}
set units(ring_clk) {}
set paired 0
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {sync_stage1} $name]} {
        set second [string map {sync_stage1 sync_stage2} $name]
        if {![info exists by_name($second)]} {
            error "scan: $name has no second stage $second"
        }
        continue
    }
    set members [list $inst]
    if {[regexp {sync_stage2} $name]} {
        set first [string map {sync_stage2 sync_stage1} $name]
        if {[info exists by_name($first)]} {
            set members [list $by_name($first) $inst]
            incr paired
        }
    }
    set domain [clock_source [$inst findITerm CLK]]
    foreach member $members {
        set member_domain [clock_source [$member findITerm CLK]]
        if {$member_domain ne $domain} {
            error "scan: [$member getName] is clocked by '$member_domain', its pair by '$domain'"
        }
    }
    if {![info exists units($domain)]} {
        error "scan: [$inst getName] is clocked by '$domain', which has no chain"
    }
    set box [$inst getBBox]
    set x [expr {min($grid_last, int(([$box xCenter] - [$die xMin]) / $die_width * $grid_last))}]
    set y [expr {min($grid_last, int(([$box yCenter] - [$die yMin]) / $die_height * $grid_last))}]
    lappend units($domain) [list [hilbert_index $grid_order $x $y] $members]
}
puts "scan: [llength $flops] flip-flops, [llength $units(clk)] units on clk and [llength $units(ring_clk)] on ring_clk, $paired synchronizer pairs"

# Cut the clk order into chains of equal length
# Consecutive stretches of the curve keep each chain in one part of the die.
set core_total 0
foreach unit $units(clk) {
    incr core_total [llength [lindex $unit 1]]
}
set chain_members {}
set chain 0
set filled 0
set members {}
foreach unit [lsort -integer -index 0 $units(clk)] {
    set share [expr {($chain + 1) * $core_total / double($core_chains)}]
    if {$filled >= $share - 0.5 && $chain < $core_chains - 1} {
        lappend chain_members $members
        set members {}
        incr chain
    }
    foreach member [lindex $unit 1] {
        lappend members $member
        incr filled
    }
}
lappend chain_members $members
set members {}
foreach unit [lsort -integer -index 0 $units(ring_clk)] {
    lappend members {*}[lindex $unit 1]
}
lappend chain_members $members
if {[llength $chain_members] != 8} {
    error "scan: made [llength $chain_members] chains, expected 8"
}

# Stitch each chain from scan_in to scan_out
# The RTL ties scan_out low through a buffer, which goes. The chain runs through Q, so no bit is inverted.
set chain_list [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $chain_list "# chain position register"
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chain_members $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $members {
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $output connect $previous
        }
        puts $chain_list "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    if {[regexp {sync_stage1} [[lindex $members end] getName]]} {
        error "scan: chain $chain ends on a synchronizer's first stage"
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$input_net getITerms] 0] getInst]
            odb::dbNet_destroy $input_net
        }
    }
    $port disconnect
    odb::dbNet_destroy $tie_net
    $port connect $previous
    puts "scan: chain $chain has [llength $members] flip-flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $chain_list

# Check that every flip-flop sits in exactly one chain
set stitched 0
foreach members $chain_members {
    incr stitched [llength $members]
}
if {$stitched != [llength $flops]} {
    error "scan: stitched $stitched of [llength $flops] flip-flops"
}

write_verilog $::env(BUILD_DIR)/scan.v
puts "scan: wrote $::env(BUILD_DIR)/scan.v and $::env(BUILD_DIR)/scan_chains.txt"
save_stage 2_3_stitch
