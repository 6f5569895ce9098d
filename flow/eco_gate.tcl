# State unit gate ECO: netlist edit

source flow/open.tcl
source flow/report.tcl

set eco_dir $::env(BUILD_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Find the gate, its enable net and the memory's enable register
# The enable net must have one load, the gate, so that its old route serves nothing else once the gate leaves it.
set gate [$block findInst u_state_unit.u_clock_gate.u_cell]
set memory [$block findInst u_state_unit.u_unit_memory.u_macro]
if {$gate eq "NULL" || $memory eq "NULL"} {
    error "eco_gate: the state unit's clock gate or memory is missing"
}
set gate_pin [$gate findITerm GATE]
set enable_net [$gate_pin getNet]
set enable_loads [lsearch -all -inline -not -exact [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
if {[llength $enable_loads] != 1} {
    error "eco_gate: net [$enable_net getName] on the gate's enable has [llength $enable_loads] loads, expected 1"
}
set memory_net [[$memory findITerm A_MEN] getNet]
set register ""
foreach iterm [$memory_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set register [$iterm getInst]
    }
}
if {$register eq "" || ![string match {u_state_unit.memory_enable*} [$register getName]]} {
    error "eco_gate: the memory's A_MEN is not driven by the state unit's memory_enable register"
}
proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}
lassign [eco_centre $gate] gate_x gate_y
puts [format "eco_gate: gate %s at (%.1f, %.1f), enable net %s, memory enable %s from %s" [$gate getName] \
    $gate_x $gate_y [$enable_net getName] [$memory_net getName] [$register getName]]

# Time the gate's enable before the change
extract_for_timing $::env(RCX_RULES)
set gate_pin_name "[$gate getName]/GATE"
set slack_before [get_property [get_pins $gate_pin_name] slack_max]
set hold_before [get_property [get_pins $gate_pin_name] slack_min]
puts [format "eco_gate: %s setup slack %.3f ns and hold slack %.3f ns before the change" $gate_pin_name $slack_before $hold_before]

# Test whether a spare's inputs all sit on its cluster's tie nets
proc eco_free {inst cluster pins} {
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match "spare_${cluster}_tie*" [$net getName]]} {
            return 0
        }
    }
    return 1
}
proc eco_distance {first second} {
    lassign [eco_centre $first] x0 y0
    lassign [eco_centre $second] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Buffer the memory's enable with the free inverter pair nearest its pins
# The memory's pin allows 0.6 ns of slew, which a long branch on the register's output would break.
set buffer ""
set tap ""
set tap_distance 1e30
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_inv_0$} [$inst getName] -> cluster]} continue
    set second [$block findInst spare_${cluster}_inv_1]
    if {![eco_free $inst $cluster A] || $second eq "NULL" || ![eco_free $second $cluster A]} continue
    foreach iterm [$memory_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set d [eco_distance [$iterm getInst] $inst]
        if {$d < $tap_distance} {
            set buffer [list $inst $second $cluster]
            set tap $iterm
            set tap_distance $d
        }
    }
}
if {$buffer eq ""} {
    error "eco_gate: no free spare inverter pair"
}
lassign $buffer first_inverter second_inverter buffer_cluster
set tap_name "[[$tap getInst] getName]/[[$tap getMTerm] getName]"
puts [format "eco_gate: inverter pair of cluster %d at (%.1f, %.1f), %.1f um from %s" $buffer_cluster \
    {*}[eco_centre $first_inverter] $tap_distance $tap_name]

# Take the free spare multiplexer with the least new wire
# A0 takes the enable, and S and A1 the buffered memory enable, so the output is their OR and the enable
# keeps the quicker data input. The enable and the output both run between the gate and the multiplexer, so
# the wire is taken as twice that distance and once the distance to the inverter pair.
set choices {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_mux2_0$} [$inst getName] -> cluster] || ![eco_free $inst $cluster {A0 A1 S}]} continue
    set gate_distance [eco_distance $gate $inst]
    lappend choices [list [expr {2 * $gate_distance + [eco_distance $second_inverter $inst]}] $inst $cluster $gate_distance]
}
if {[llength $choices] == 0} {
    error "eco_gate: no free spare multiplexer"
}
lassign [lindex [lsort -real -index 0 $choices] 0] length spare cluster distance
puts [format "eco_gate: multiplexer of cluster %d at (%.1f, %.1f), %.1f um from the gate, about %.0f um of new wire" \
    $cluster {*}[eco_centre $spare] $distance [expr {$length + $tap_distance}]]

# Free the spares' inputs
# The spares, their tie nets and the gate carry dont_touch, which also bars connecting them.
set tie_nets {}
foreach {inst pins} [list $first_inverter A $second_inverter A $spare {A0 A1 S}] {
    $inst setDoNotTouch 0
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        $net setDoNotTouch 0
        lappend tie_nets $net
        $iterm disconnect
    }
}
set tie_nets [lsort -unique $tie_nets]
foreach object [list $gate $enable_net $memory_net] {
    $object setDoNotTouch 0
}

# Connect the buffer and the multiplexer
set inverted_net [odb::dbNet_create $block eco_memory_enable_inverted]
set buffered_net [odb::dbNet_create $block eco_memory_enable_buffered]
set output_net [odb::dbNet_create $block eco_state_gate_enable]
[$first_inverter findITerm A] connect $memory_net
[$first_inverter findITerm Y] connect $inverted_net
[$second_inverter findITerm A] connect $inverted_net
[$second_inverter findITerm Y] connect $buffered_net
[$spare findITerm S] connect $buffered_net
[$spare findITerm A1] connect $buffered_net
[$spare findITerm A0] connect $enable_net
$gate_pin disconnect
$gate_pin connect $output_net
[$spare findITerm X] connect $output_net
set new_nets [list $inverted_net $buffered_net $output_net]

# Remove the routes that now reach a pin of another net
# The enable net lost its only load and each tie net lost spare inputs, so they are routed again whole.
# The memory's enable keeps its route and gets a branch to the inverter pair.
set rerouted [concat [list $enable_net] $tie_nets]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_gate: routed again: [lmap net $rerouted {$net getName}], new: [lmap net $new_nets {$net getName}],\
    branch added: [$memory_net getName]"

# Record the change for the routing stage and the reports
set record [open $eco_dir/eco_nets.txt w]
puts $record "spare [$first_inverter getName]"
puts $record "spare [$second_inverter getName]"
puts $record "spare [$spare getName]"
puts $record "cluster $buffer_cluster"
puts $record "cluster $cluster"
puts $record "gate [$gate getName]"
puts $record "tap $tap_name"
puts $record "branch [$memory_net getName]"
foreach net $rerouted {
    puts $record "rerouted [$net getName]"
}
foreach net $new_nets {
    puts $record "new [$net getName]"
}
puts $record [format "slack_before %.4f" $slack_before]
puts $record [format "hold_before %.4f" $hold_before]
close $record

write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def

# Build the scratch layout for the router
# Every other net becomes special, with its wires as special shapes, so that the router holds it. The
# memory's enable keeps only the tap and the spare's input, without its old wires, so that the router draws
# the branch alone. The branch then joins the old wires at the tap in the final layout.
set touched [concat $rerouted $new_nets [list $memory_net]]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0 && $net ne $memory_net} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$net eq $memory_net} {
        odb::dbWire_destroy $wire
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$shape getBox]
            odb::dbSBox_create $swire $via [$box xCenter] [$box yCenter] NONE
        } else {
            # Widen an odd side by one unit, since DEF writes a special wire as a path of even width
            set x1 [expr {[$shape xMax] + ([$shape xMax] - [$shape xMin]) % 2}]
            set y1 [expr {[$shape yMax] + ([$shape yMax] - [$shape yMin]) % 2}]
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 $y1 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
foreach iterm [$memory_net getITerms] {
    if {$iterm ne $tap && $iterm ne [$first_inverter findITerm A]} {
        $iterm disconnect
    }
}
puts "eco_gate: held $held nets as special wiring in the scratch layout"
write_def $eco_dir/scratch.def
