# Illiniza-RNN revision A: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 33,000 cells; this is a ceiling of twice that
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# configuration ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [1.0, 1.0]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

# feature stream from the analysis filterbank
[[timing.port]]
name = ["feature_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# weight load stream from the boot DMA
[[timing.port]]
name = ["weight_*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# result stream to the gain stage
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# frame control
[[timing.port]]
name = ["frame_start", "frame_done"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# configuration ring, on ring_clk; its reset is timed like its data
[[timing.port]]
name = ["ring_rst_n", "ring_shift", "ring_update", "ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# neighbors' drive and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload: one two-layer step at VLEN 128
[[goal]]
figure = "bench_step_cycles"
max = 1080

# outline at the RTL freeze, 50% starting utilization over the L core:
# bounding box 2,123.04 x 2,124.36 um
[[goal]]
figure = "die_area_um2"
min = 4510100
max = 4510102
