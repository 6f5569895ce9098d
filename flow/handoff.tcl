# Hand-off views of one corner

set skip_constraints 1
source flow/open.tcl

# Read the functional constraints as sign-off does, after the tree, without the neighbour's driver
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extract, and write the nominal SPEF once
# The kit's extraction rules are nominal only, so one SPEF serves every corner.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {$corner eq "slow"} {
    write_spef ${out}.spef
}
extract_for_timing $::env(RCX_RULES)

# Write the timing view of this corner alone
# Each corner gets its own session, because with several corners loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip.
write_timing_model -library_name $::env(HANDOFF_NAME)_$corner ${out}_$corner.lib

# Write the abstract and netlist once
# The abstract keeps the obstructions to the shapes in use, so the notch stays free for the neighbour.
if {$corner eq "slow"} {
    write_abstract_lef ${out}.lef
    write_verilog ${out}.v
}
puts "handoff: wrote the $corner views of $::env(HANDOFF_NAME)"
