# First global placement

source flow/open.tcl

set_routing_layers -signal $route_layers

# Spread the cells for the scan stitching
# Timing plays no part yet, so the netlist is left as synthesis and the swap made it.
global_placement -density $place_density
save_stage 2_2_global
