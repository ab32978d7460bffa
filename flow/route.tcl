source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_corner_libraries
read_db $results_dir/7_cts.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $route_threads

# global route
# global_route stops with an error where demand exceeds the real tracks, so
# detailed routing never starts on an overflow. Demand above the adjusted
# capacity alone is only reported (GRT-9010).
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack_by_clock global_route

# repair on global routes
# slew and load keep a margin, since the global routes' estimates come
# within some percent of the extracted wires only: with none, an o21ai_1
# on a 164 um net passed here and reached 2.755 ns of slew at sign-off,
# against Liberty's 2.507
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_port_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack_by_clock repaired

# antennas
repair_antennas $antenna_diode
check_placement

# detailed route
detailed_route -output_drc $results_dir/8_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $results_dir/8_antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode
  check_placement
  detailed_route -output_drc $results_dir/8_route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $results_dir/8_antenna.rpt]
}
puts "route: $violations router violations, $antennas antenna violations"

# repair on the extracted wires
# Repair on the global routes judges loads and slews on estimates, and
# the detailed routes around the macro columns can come out longer. On
# the second 256x32 layout a write data register drove 1,983 um round a
# bank, which sign-off read as 328.6 fF against 300 fF. Sign-off also
# takes the extracted capacitance times 1.12 at the slow corner. The
# stage repairs only pins over their limits, so the outputs of the
# weakest register, whose limit is 300 fF, are held to 254 fF here.
set_max_capacitance $routed_register_cap \
  [get_pins -of_objects [get_cells -filter "ref_name == $routed_register_cell"] -filter "direction == output"]
repair_routed_timing -rounds $routed_repair_rounds -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin]
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $results_dir/8_antenna.rpt]
puts "route: after repair on the extracted wires, $violations router violations, $antennas antenna violations"
report_wire_length -summary -detailed_route

write_db $results_dir/8_route.odb
write_def $results_dir/8_route.def

# timing on extracted wires
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
drop_macro_hold_margin
report_slack_by_clock route
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_checks -path_delay max -scenes slow -group_path_count 1
report_checks -path_delay min -scenes fast -group_path_count 1
