# functional mode as synthesis sees it
source constraints/func.sdc

# Synthesis takes an input that is untimed or under a path exception as asynchronous, and
# leaves every enable behind a reset that such an input reaches as a multiplexer. The sample
# reset reaches the sample domain through the scan bypass of the reset synchronizer, so here
# alone smp_rst_n and scan_mode are timed on the sample clock, and those enables get clock
# gates. Layout and sign-off keep func.sdc, where smp_rst_n is asynchronous.
unset_path_exceptions -from [get_ports smp_rst_n]
set_input_delay 0.0 -clock smp_clk [get_ports {smp_rst_n scan_mode}]
