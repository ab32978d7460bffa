source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set mode_sdc [setting_from_env FLAT_SDC $sdc_file]
set view_dir [setting_from_env VIEW_DIR $project_root/build/handoff]
set slack_prefix [setting_from_env FLAT_SLACKS $view_dir/work/trial/flat]

read_routed_corners $view_dir

# constraints, timed as sign-off times them
set ::clock_tree_built 1
puts "flat slack: reading $mode_sdc"
read_sdc $mode_sdc
puts "flat slack: constraints read"
puts "flat slack: sign-off helper [expr {[namespace exists ::clock_arrival] ? "loaded" : "absent"}]"
read_corner_parasitics $view_dir
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

foreach corner {slow typ fast} {
  write_port_slacks ${slack_prefix}_$corner.tsv $corner
}
