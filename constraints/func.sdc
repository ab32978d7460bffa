# clocks
create_clock -name smp_clk -period 7.142 [get_ports smp_clk]
create_clock -name fab_clk -period 13.333 [get_ports fab_clk]
set_clock_uncertainty -setup 0.24 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.40 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {smp_clk fab_clk}]

# scan is off in functional use
set_case_analysis 0 [get_ports scan_mode]
# clock gates pass their enable and scan flops take functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {smp_clk fab_clk}]
set_load 0.030 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]
set fab_outside [at_mean_arrival fab_clk]

# sample bus from the ADCs at the notch
set sample_inputs [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}$smp_outside -max 2.75 $sample_inputs
set_input_delay {*}$smp_outside -min 0.0 $sample_inputs

# record port
set_input_delay {*}$smp_outside -max 3.9 [get_ports rec_ready]
set_input_delay {*}$smp_outside -min 0.0 [get_ports rec_ready]
set record_outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$smp_outside -max 3.9 $record_outputs
set_output_delay {*}$smp_outside -min 0.0 $record_outputs

# AHB-Lite slave, with fab_rst_n, which the bus master releases on fab_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$fab_outside -max 6.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fab_outside -max 6.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# sample reset
# smp_rst_n is asynchronous and reaches only reset synchronizers, so its wire is bounded to
# the shorter period
set_max_delay -ignore_clock_latency 7.142 -from [get_ports smp_rst_n]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports smp_rst_n]

# clock crossings
# the clocks are asynchronous, and every crossing ends in svo_sync or in a word held until its
# synchronized toggle, so its wire is bounded to one period of the fabric clock
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks smp_clk] -to [get_clocks fab_clk]
# the same bound toward the sample clock, one sample period
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks fab_clk] -to [get_clocks smp_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks fab_clk]
# likewise toward the sample clock
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks smp_clk]

# scan data
# scan_in reaches only scan data pins, which scan_en = 0 deselects, so it carries nothing here
# and is held like the other test inputs
set_case_analysis 0 [get_ports {scan_in[*]}]
