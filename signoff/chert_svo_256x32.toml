include = ["signoff/chert_svo.limits.toml", "signoff/chert_svo_256x32.power.toml", "signoff/chert_svo_256x32.macro_power.toml", "signoff/chert_svo.common.toml"]
name = "chert_svo-256x32"
design = "design_256x32.json"
patience = 4

[files]
synth = "build/synth/chert_svo.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
