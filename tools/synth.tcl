# Synthesis of illiniza

set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set file_list  $::env(RTL_FILES)

set_thread_count $::env(THREADS)

# Read the slow corner
# The standard cells come first because the first library sets the units.
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# Bar latches and inferred clock gates
# The RTL instantiates its own clock gates, which stay.
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Keep every register under its RTL name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the RTL from its file list
set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_channel
puts "synth: [llength $sources] source files from $file_list"
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# Fail on any latch outside the clock gates
set latches [get_cells -quiet -filter "ref_name =~ sg13g2_dl*"]
if {[llength $latches] > 0} {
    puts "synth: error: [llength $latches] latch cells, first [get_full_name [lindex $latches 0]]"
    exit 1
}

# Check that the clock gates survived
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates (sg13g2_slgcp_1)"

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Count cells with and without buffers and ties
set all_cells 0
set logic_cells 0
set logic_area 0.0
set cell_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    incr all_cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $name]} continue
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $all_cells"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "logic_cells $logic_cells"
puts $counts "logic_area_um2 [format %.1f $logic_area]"
close $counts
puts "synth: $all_cells cells ([format %.0f $cell_area] um2), $logic_cells without buffers and ties"
