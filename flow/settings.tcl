# Flow settings

# Floorplan
# The outline was fixed at RTL freeze, so it is sized for the cell area synthesized then and later RTL
# changes move only the utilization.
set outline_cell_area   489854
set util_target(a)      0.50
set util_target(b)      0.55
set notch_width_share   0.40
set notch_height_share  0.45
set macro_halo          20.0
set lane_channel        90.0
set lane_gap            20.0
set small_memory_gap    60.0
set strip_margin        20.0
set mouth_depth         20.0
set core_margin_x       3.84
set core_margin_y       3.78
set site_width          0.48
set row_height          3.78

# Pins
set pin_layer_horizontal_edge Metal2
set pin_layer_vertical_edge   Metal3
set pin_pitch                 3.84
set feature_pin_reach         150.0

# Signal layers
set route_layers        Metal2-Metal5

# Placement
set place_density       0.60

# Power grid
set metal5_width        2.0
set metal5_pitch        52.92
set metal5_offset       13.23
set topmetal1_width     4.92
set topmetal1_pitch     98.4
set topmetal1_offset    20.0
set macro_strap_width   2.0
set macro_strap_pitch   16.0
set macro_grid_halo     5.0

# Clock tree
set cts_cluster_size         8
set cts_cluster_diameter     150
set cts_root_buffer          sg13g2_buf_16
# sg13g2_buf_1 is left out of the tree. Chains of it in A's dense east branches came out 0.37 ns later
# than the gated branches once the routed wires were extracted, over the 0.30 ns skew limit.
set cts_buffers              {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_clock_buffer       sg13g2_buf_4
set macro_clock_buffer_delay 0.15
set macro_clock_lead         0.5
set macro_clock_lead_tolerance 0.1
set clock_fanout_limit       8
# Leaves further than this from the registers' mean arrival at placement are trimmed. Extraction adds
# about 0.07 ns of skew to the placement estimate.
set cts_trim_window          0.07
set cts_gate_reach          250.0
set cts_trim_buffer          sg13g2_buf_2
# CTS_TRIM_ROUNDS=0 leaves the tree as the builder built it, which the clock report's failing case uses
set cts_trim_rounds          [expr {[info exists ::env(CTS_TRIM_ROUNDS)] ? $::env(CTS_TRIM_ROUNDS) : 6}]

# Timing repair
set setup_margin        0.05
set hold_margin         0.1

# Routing
set route_adjustments   {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_diode       sg13g2_antennanp
set antenna_margin      15
set route_congestion_rounds 100
set access_reach        2.0

# Fill without decap cells, whose Metal1 breaks M1.b
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
