# Layout tool setup

# Keep the synthesized logic through every repair
# Revision B is checked against revision A gate by gate, where only sizes, buffers and clones may differ.
set_opt_config -keep_logic 1
