# Revision B with release 1.4's metal fill: the whole sign-off
include = ["signoff/illiniza_b.limits.toml", "signoff/illiniza_b.sources.toml", "signoff/illiniza_b_refill.design.toml"]

# Memories at their accesses over the whole workload run
# The power check counts a memory's clock energy at the separate probabilities of A_MEN and A_REN or A_WEN,
# which is less than half of its accesses, so each value adds the rest: the access power less the check's own
# figure for that memory in run R2. The access power takes the reads and writes that make idle-window counts
# in the testbench's workload run (signoff/memory_accesses.tsv), at the kit's Liberty energies of the
# corner that the power check uses, typ_1p20V_25C. scripts/memory_power.py holds each run's sum to the
# accesses and prints new values when the layout changes.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.1592
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.9399
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.0947

# Release 1.3's layout of revision B, whose fill release 1.4 draws again on Metal1 to Metal5
# Every cell, signal and supply wire and via stays, and so does the fill of TopMetal1.
[frozen]
start = "build/eco_b/final.def"
keep = ["netlist", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a refill changes the fill of Metal1 to Metal5 alone, and keeps every cell, connection, wire, via, port, pin and the outline"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The frozen check counts each layer's fill as one net named fill, so the refill reads one net rerouted
[[goal]]
figure = "nets_rerouted"
max = 1

# The fix must be caught when it is missing
# The testbench passes release 1.2, whose repeated writes change no state, so the fault is judged by the
# enable-hold check on the patched copy.
[[fault]]
patch = "tests/faults/eco_fix_missing.patch"
build = "make eco-sources"
command = "make enable-hold-eco"
says = "FAIL enable-hold"
