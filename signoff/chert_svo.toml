include = ["signoff/chert_svo.limits.toml", "signoff/chert_svo.power.toml", "signoff/chert_svo.common.toml"]
design = "design.json"
patience = 4

# the 512x16 part: its layout is release 1.3, built from commit 7c8cd0d, so
# from this commit only its sources, bench, coverage and mutants are judged
[files]
synth = "build/512x16/synth/chert_svo.v"
def = "build/512x16/pnr/final.def"
gds = "build/512x16/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
