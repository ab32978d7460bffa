source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set mode [setting_from_env VIEW_MODE func]
set corner [setting_from_env VIEW_CORNER slow]
set view_sdc [setting_from_env VIEW_SDC $sdc_file]
set view_dir [setting_from_env VIEW_DIR $project_root/build/handoff]

# libraries of this corner alone
# with several corners loaded, the fast view took the slow clock-to-output and
# hid hold misses at the top, so each corner is written in a run of its own
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $results_dir/final.odb

# parasitics of this corner, written by flow/view_spef.tcl
set spef_file $view_dir/${design}_$corner.spef
if {![file readable $spef_file]} {
  error "timing view: no parasitics for corner $corner ($spef_file)"
}
read_spef $spef_file

# constraints
# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# reports
foreach clock {smp_clk fab_clk} {
  puts [format "timing view: %s mean arrival %.4f ns" $clock [mean_clock_arrival $clock]]
}
report_clock_latency
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# view
write_timing_model -library_name ${design}_${mode}_$corner $view_dir/${design}_${mode}_$corner.lib
