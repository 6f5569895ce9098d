# Revision B of release 1.5, no transfer at the edge at which the logic behind a port resets: the whole sign-off
include = ["signoff/illiniza_b.limits.toml", "signoff/illiniza_b.sources.toml", "signoff/illiniza_b_entry.design.toml"]

# Memories at their accesses over the whole workload run
# The power check counts a memory's clock energy at the separate probabilities of A_MEN and A_REN or A_WEN,
# which is less than half of its accesses, so each value adds the rest: the access power less the check's own
# figure for that memory in run R2. The access power takes the reads and writes that make idle-window counts
# in the testbench's workload run (signoff/memory_accesses_eco.tsv, which the patched sources of 1.5 repeat),
# at the kit's Liberty energies of the corner that the power check uses, typ_1p20V_25C.
# scripts/memory_power.py holds each run's sum to the accesses and prints new values when the layout changes.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.1589
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.9396
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.0947

# Release 1.4's layout of revision B, which the fix changes in metal and vias alone
# The fix routes on Metal2 and Metal3, reaches the cells' pins through Via1, whose pads count on Metal1, and
# trims the fill of those layers near its wires. The nets whose loads move lose their old routes, which
# also ran on Via3 to Metal5, so Metal1 to Metal5 and Via1 to Via4 may change, and TopMetal1 and TopMetal2
# with their vias are held.
[frozen]
start = "build/refill_b/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix through the spare cells keeps every cell, filler, port, pin and the outline, and the masks of TopVia1 and above"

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

# Each of the three fixes must be caught when it is missing, by the project's reset-entry testbench, which
# lets rst_n fall while idle, during the feature words and during a weight record, beside the testbench's runs
# that meet rst_n
[[fault]]
patch = "tests/faults/entry_weight_ready_missing.patch"
build = "make entry-sources"
command = "make -k entry-resets entry-reset-bench"
says = "weight_ready is 1 after edge a + 1"

[[fault]]
patch = "tests/faults/entry_feature_ready_missing.patch"
build = "make entry-sources"
command = "make -k entry-resets entry-reset-bench"
says = "feature_ready is 1 after edge a + 1"

[[fault]]
patch = "tests/faults/entry_frame_done_missing.patch"
build = "make entry-sources"
command = "make -k entry-resets entry-reset-bench"
says = "frame_done is 1 after edge a + 1"

# Release 1.3's fix must still be caught when it is missing; the testbench passes without it, since the
# repeated writes change no state, so the enable-hold check judges it
[[fault]]
patch = "tests/faults/eco_fix_missing.patch"
build = "make entry-sources"
command = "make enable-hold-entry"
says = "FAIL enable-hold"
