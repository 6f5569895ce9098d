# Layout tool setup

# Keep the synthesized logic through every repair
# Revision B is checked against revision A gate by gate, where only sizes, buffers and clones may differ.
set_opt_config -keep_logic 1

# Extraction for the timer
# The layout tool hands an extraction to the timer at once with -for_timing, where OpenROAD needs the
# round trip through write_spef and read_spef.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
