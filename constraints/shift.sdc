# clocks, both from the tester at 25 MHz
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.24 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.40 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {smp_clk fab_clk}]

# scan mode bypasses the reset synchronizers and opens scan_out
set_case_analysis 1 [get_ports scan_mode]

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

# sample-side ports
set sample_inputs [get_ports {smp_data[*] smp_valid[*] rec_ready}]
set_input_delay {*}$smp_outside -max 10.0 $sample_inputs
set_input_delay {*}$smp_outside -min 0.0 $sample_inputs
set sample_outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$smp_outside -max 10.0 $sample_outputs
set_output_delay {*}$smp_outside -min 0.0 $sample_outputs

# fabric-side ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 10.0 $fabric_inputs
set_input_delay {*}$fab_outside -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fab_outside -max 10.0 $fabric_outputs
set_output_delay {*}$fab_outside -min 0.0 $fabric_outputs

# scan and reset ports reach both domains
set shared_inputs [get_ports {scan_en scan_mode scan_in[*] smp_rst_n fab_rst_n}]
set_input_delay {*}$smp_outside -max 10.0 $shared_inputs
set_input_delay {*}$smp_outside -min 0.0 $shared_inputs
set_input_delay {*}$fab_outside -max 10.0 -add_delay $shared_inputs
set_input_delay {*}$fab_outside -min 0.0 -add_delay $shared_inputs
set shared_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$smp_outside -max 10.0 $shared_outputs
set_output_delay {*}$smp_outside -min 0.0 $shared_outputs
set_output_delay {*}$fab_outside -max 10.0 -add_delay $shared_outputs
set_output_delay {*}$fab_outside -min 0.0 -add_delay $shared_outputs

# clock crossings
# functional crossings stay in place during shift and no chain crosses domains, so they are
# bounded as in func, at one shift period
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks smp_clk] -to [get_clocks fab_clk]
# the same bound toward the sample clock
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks fab_clk] -to [get_clocks smp_clk]
# hold has no meaning between the two domains
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks fab_clk]
# likewise toward the sample clock
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks smp_clk]
