name,figure,value
chert_svo,bench_acc_latency_cycles,10
chert_svo,bench_phase_latency_cycles,22
chert_svo,bench_records_per_burst,1
chert_svo,cell_area_um2,2.62456e+06
chert_svo,core_area_um2,7.90779e+06
chert_svo,die_area_um2,8.08015e+06
chert_svo,excepted_endpoints,101224
chert_svo,exceptions,14
chert_svo,hold_slack_ns,0.044193
chert_svo,max_delays_ns,61.176
chert_svo,period_ns,7.843
chert_svo,power_mw,76.9798
chert_svo,setup_slack_ns,0.599192
chert_svo,synth_cells,120185
chert_svo,timed_endpoints,169290
chert_svo,wire_length_um,7.56823e+06
