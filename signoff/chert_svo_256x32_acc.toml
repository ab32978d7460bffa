# the derivative's mutant draw held to the modules that it changes: every
# other module is simulated as written, so the mutants fall on the frame
# accumulator and its banks, and on the top and the channel, which hold
# them and cannot be kept without them. The release configuration draws
# over the whole design as before.
include = ["signoff/chert_svo.limits.toml", "signoff/chert_svo_256x32.power.toml", "signoff/chert_svo.common.toml"]
name = "chert_svo-256x32-acc"
design = "design_256x32.json"
patience = 4

[files]
synth = "build/synth/chert_svo.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mutants.keep]]
module = "svo_sync"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_reset_sync"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_input"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_delay_line"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_correlator"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_metric"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_peak"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_history"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_trellis"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_tracker"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_record"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_record_mux"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_ahb"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_cdc_config"
reason = "the same in both parts"

[[mutants.keep]]
module = "svo_cdc_read"
reason = "the same in both parts"

[[extra_bench]]
top = "acc_tb"
files = ["tb/tb_ahb_master.sv", "tb/tb_record_monitor.sv", "tests/acc_tb.sv"]
plusargs = ["+case=acc_short_first", "+case=acc_short_second", "+case=acc_servo_first", "+case=acc_servo_second", "+case=acc_window_change", "+case=acc_pull_in"]
