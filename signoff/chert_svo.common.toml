[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves bursts beat by beat and ignores protection; htrans bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func"]
reason = "the sample reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["smp_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer, so the reset pin drives the flip-flops directly while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["status", "u_cdc_config.acknowledge", "u_cdc_config.send_toggle", "u_cdc_read.acknowledge_toggle", "u_cdc_read.request_toggle"]
reason = "channel state bits and the handshake toggles, each through its own two-stage synchronizer (three on the read acknowledge)"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_channel.u_record.lost_flag"]
reason = "the record-loss flags of the four channels, each through its own two-stage synchronizer in u_sync_lost"

[[crossing]]
scheme = "reset"
from = ["fabric_up", "sample_up"]
reason = "each domain's out-of-reset flag, synchronized into the other domain to clear its half of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.message_address", "u_cdc_config.message_data"]
reason = "configuration word held by the sender until acknowledged, loaded on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_read.request_select", "u_cdc_read.request_entry", "u_cdc_read.request_channel"]
reason = "read request held by the fabric side until acknowledged, taken on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_read.hold_data", "u_cdc_read.hold_error"]
reason = "read answer held by the sample side until the next request, taken on the synchronized acknowledge toggle"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# release 1.2 targets, the 140 MHz grade, beyond the specification's limits
[[goal]]
figure = "period_ns"
max = 7.142

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 86.0

[[goal]]
figure = "clock_power_mw"
max = 28.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0
