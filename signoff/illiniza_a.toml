include = "signoff/illiniza_a.limits.toml"
design = "design.json"

[files]
synth = "build/synth/illiniza.v"
def = "build/flow_a/final.def"
gds = "build/flow_a/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
