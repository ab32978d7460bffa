set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl

set design_file [setting_from_env SPLIT_DESIGN $results_dir/final.def]
set spef_file [setting_from_env SPLIT_SPEF ""]
set report_file [setting_from_env SPLIT_REPORT $results_dir/endpoint_split.json]
set slack_bound [setting_from_env SPLIT_SLACK 0.2]
set path_limit [setting_from_env SPLIT_PATHS 20000]

# slow corner alone, as sign-off times setup
foreach lib [concat $cell_slow_libs $macro_slow_libs] {
  read_liberty $lib
}
if {[file extension $design_file] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}

# constraints of the checkout, so the period is the one under study
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
# only sign-off's extraction is taken, since the split is compared with its slack
if {![file readable $spef_file]} {
  error "endpoint split: no SPEF ($spef_file)"
}
read_spef $spef_file

# every endpoint of the sample clock below the bound, worst path each
report_checks -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $slack_bound -path_group smp_clk -fields {input_pins slew cap} -format json > $report_file
puts "endpoint split: period [get_property [get_clocks smp_clk] period] ns, paths below $slack_bound ns in $report_file"
report_wns
report_tns
