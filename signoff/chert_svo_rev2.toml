include = ["signoff/chert_svo.limits.toml", "signoff/chert_svo.power.toml", "signoff/chert_svo.common.toml"]
name = "chert_svo-rev2"
design = "build/rev2/src/design.json"
patience = 4

[files]
synth = "build/rev2/synth/chert_svo.v"
def = "build/rev2/pnr/final.def"
gds = "build/rev2/pnr/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["spare_g19_flop_1", "spare_g19_flop_0", "spare_g29_flop_0", "spare_record2_flop_0"]
reason = "the record-loss flags of the four channels, spare flip-flops of the base, each through its own two-stage synchronizer of spare flip-flops"

# a revision in the metal layers: every cell of the base in its place, the
# clock tree as built, and Metal5, TopMetal1 and their vias as drawn
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]

# faults of the revision's logic, each built into the revision's sources; the
# fault of a loss at REC_DROPS 255 is left out, since no port can show it

[[fault]]
name = "flag_kept_at_clear_start"
build = "python3 scripts/eco_source.py --out build/rev2/src eco/rev2/rtl.patch eco/rev2/bench.patch eco/rev2/faults/flag-kept-at-clear-start.patch"
fails = "bench"

[[fault]]
name = "flag_cleared_when_off"
build = "python3 scripts/eco_source.py --out build/rev2/src eco/rev2/rtl.patch eco/rev2/bench.patch eco/rev2/faults/flag-cleared-when-off.patch"
fails = "bench"

[[fault]]
name = "one_stage_synchronizer"
build = "python3 scripts/eco_source.py --out build/rev2/src eco/rev2/rtl.patch eco/rev2/bench.patch eco/rev2/faults/one-stage-synchronizer.patch"
fails = "bench"

[[fault]]
name = "revision_01"
build = "python3 scripts/eco_source.py --out build/rev2/src eco/rev2/rtl.patch eco/rev2/bench.patch eco/rev2/faults/revision-01.patch"
fails = "bench"
