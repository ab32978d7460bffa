include = ["signoff/chert_svo.limits.toml", "signoff/chert_svo.power.toml", "signoff/chert_svo.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/chert_svo.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
