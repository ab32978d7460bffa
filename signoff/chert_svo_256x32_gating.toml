# the mutant draw of release 2.1 held to the modules whose clock enables it
# changes: every other module is simulated as written, so the mutants fall
# on svo_peak, svo_cdc_config, svo_tracker, svo_trellis and svo_frame_acc,
# and on the top and the channel, which hold them and cannot be kept
# without them. The release configuration draws over the whole design.
include = ["signoff/chert_svo.limits.toml", "signoff/chert_svo_256x32.power.toml", "signoff/chert_svo.common.toml"]
name = "chert_svo-256x32-gating"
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
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_reset_sync"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_input"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_delay_line"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_correlator"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_metric"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_acc_banks"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_history"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_record"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_record_mux"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_ahb"
reason = "unchanged in release 2.1"

[[mutants.keep]]
module = "svo_cdc_read"
reason = "unchanged in release 2.1"

[[extra_bench]]
top = "acc_tb"
files = ["tb/tb_ahb_master.sv", "tb/tb_record_monitor.sv", "tests/acc_tb.sv"]
plusargs = ["+case=acc_short_first", "+case=acc_short_second", "+case=acc_servo_first", "+case=acc_servo_second", "+case=acc_window_change", "+case=acc_pull_in"]

[[extra_bench]]
top = "chert_svo_tb"
files = ["tb/tb_ahb_master.sv", "tb/tb_record_monitor.sv", "tb/chert_svo_tb.sv", "tests/gate_checks.sv"]
plusargs = ["+test=workload +period_ns=7.142", "+test=window", "+test=acquire", "+test=resets"]
