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

# insertion delay
# the top counts its port budgets from the mean, which the view cannot hold,
# so it goes into a file beside the view. Earliest and latest cover the same
# clock pins as the helper's mean, SRAM clocks included.
set insertion_file $view_dir/${design}_${mode}_${corner}_insertion.tsv
set rows [list [join {clock corner mean_ns earliest_ns latest_ns} \t]]
foreach clock {smp_clk fab_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "timing view: no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  if {![llength $arrivals]} {
    error "timing view: $clock reaches no register"
  }
  set mean [mean_clock_arrival $clock]
  set own_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # same pins as the helper
  if {abs($own_mean - $mean) > 0.00001} {
    error [format "timing view: %s mean of %d clock pins is %.6f ns, the helper's %.6f ns" \
      $clock [llength $arrivals] $own_mean $mean]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  lappend rows [format "%s\t%s\t%.4f\t%.4f\t%.4f" $clock $corner $mean $earliest $latest]
  puts [format "timing view: %s insertion %.4f / %.4f / %.4f ns (earliest / mean / latest, %d clock pins)" \
    $clock $earliest $mean $latest [llength $arrivals]]
}
set channel [open $insertion_file w]
puts $channel [join $rows \n]
close $channel

# reports
report_clock_latency
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# view
write_timing_model -library_name ${design}_${mode}_$corner $view_dir/${design}_${mode}_$corner.lib
