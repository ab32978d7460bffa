source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_corner_libraries
read_db $results_dir/6_stitch.odb
set_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_slack_by_clock tree

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
drop_macro_hold_margin
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_slack_by_clock cts
report_checks -path_delay max -scenes slow -group_path_count 1
report_checks -path_delay min -scenes fast -group_path_count 1

write_db $results_dir/7_cts.odb
write_def $results_dir/7_cts.def
