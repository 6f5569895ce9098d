# Revision A: metal-only ECO on the spare cells
include = ["signoff/illiniza_a.limits.toml"]
design = "design.json"

# start is the spared layout as routed, eco a copy that flow/spare_eco.tcl changed (make spare-eco)
[vars]
start = "build/flow_a"
eco = "build/spare_eco/connected"

[files]
synth = "build/synth/illiniza.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[frozen]
start = "$start/final.def"
keep = ["base_layers"]
reason = "a fix on the spare cells changes wires and vias only, so every cell and filler keeps its place"
