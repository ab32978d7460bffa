name,figure,value
chert_svo,bench_acc_latency_cycles,10
chert_svo,bench_phase_latency_cycles,22
chert_svo,bench_records_per_burst,1
chert_svo,cell_area_um2,2.64025e+06
chert_svo,core_area_um2,7.90779e+06
chert_svo,die_area_um2,8.08015e+06
chert_svo,excepted_endpoints,101696
chert_svo,exceptions,14
chert_svo,hold_slack_ns,0.046135
chert_svo,max_delays_ns,60.475
chert_svo,period_ns,7.142
chert_svo,power_mw,83.6585
chert_svo,setup_slack_ns,0.244608
chert_svo,synth_cells,121532
chert_svo,timed_endpoints,169880
chert_svo,wire_length_um,7.58959e+06
chert_svo-256x32,bench_acc_latency_cycles,10
chert_svo-256x32,bench_phase_latency_cycles,22
chert_svo-256x32,bench_records_per_burst,1
chert_svo-256x32,cell_area_um2,2.68607e+06
chert_svo-256x32,core_area_um2,7.90779e+06
chert_svo-256x32,die_area_um2,8.08015e+06
chert_svo-256x32,excepted_endpoints,99122
chert_svo-256x32,exceptions,14
chert_svo-256x32,hold_slack_ns,0.014637
chert_svo-256x32,max_delays_ns,60.475
chert_svo-256x32,period_ns,7.142
chert_svo-256x32,power_mw,66.716
chert_svo-256x32,setup_slack_ns,0.46235
chert_svo-256x32,synth_cells,120882
chert_svo-256x32,timed_endpoints,172084
chert_svo-256x32,wire_length_um,7.92302e+06
chert_svo-rev2,bench_acc_latency_cycles,10
chert_svo-rev2,bench_phase_latency_cycles,22
chert_svo-rev2,bench_records_per_burst,1
chert_svo-rev2,cell_area_um2,2.64025e+06
chert_svo-rev2,core_area_um2,7.90779e+06
chert_svo-rev2,die_area_um2,8.08015e+06
chert_svo-rev2,excepted_endpoints,101712
chert_svo-rev2,exceptions,14
chert_svo-rev2,hold_slack_ns,0.046085
chert_svo-rev2,max_delays_ns,60.475
chert_svo-rev2,period_ns,7.142
chert_svo-rev2,power_mw,83.6597
chert_svo-rev2,setup_slack_ns,0.244608
chert_svo-rev2,synth_cells,121520
chert_svo-rev2,timed_endpoints,169904
chert_svo-rev2,wire_length_um,7.59487e+06
