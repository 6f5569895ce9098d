# Final views

source flow/open.tcl

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage final
write_verilog $::env(BUILD_DIR)/final.v

# Write the parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
puts "flow: wrote $::env(BUILD_DIR)/final.v and final.spef"
