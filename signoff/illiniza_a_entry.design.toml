# Revision A of release 1.5: design, views, modes, port budgets and crossings
# A copy of illiniza_a_refill.design.toml that names the sources with both patches, their netlist and the 1.5 layout.
design = "build/entry/design.json"

[vars]
layout = "build/entry_a"
synth = "build/entry/synth/illiniza.v"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional ports keep their budgets while the clocks shift at 25 MHz
[[timing.port]]
name = ["feature_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["weight_*", "result_*"]
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["frame_start", "frame_done"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["ring_rst_n", "ring_shift", "ring_update", "ring_in", "ring_out"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# Tester budget of the scan ports, a fifth of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in functional mode keep a fifth of their clock's period, as in shift
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized on both edges by the two-stage reset synchronizer, whose output resets every clk register synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.config_request*", "u_config_ring.status_request*"]
reason = "request levels of the ring's four-phase handshakes into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_receiver.config_acknowledge*", "u_config_receiver.config_wanted*", "u_config_receiver.status_acknowledge*"]
reason = "acknowledge and want levels of the core's side of the handshakes into the ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.config_data*"]
reason = "configuration word held while the request is high, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_receiver.status_data*"]
reason = "status word held while the acknowledge is high, copied once the synchronized acknowledge is seen"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
