source [file join [file dirname [info script]] settings.tcl]

set corner [setting_from_env VIEW_CORNER slow]
set view_sdc [setting_from_env VIEW_SDC $sdc_file]
set view_dir [setting_from_env VIEW_DIR $project_root/build/handoff]

# libraries of this corner alone
# with several corners loaded, the fast view took the slow clock-to-output and
# hid hold misses at the top, so each corner is written in a run of its own
switch $corner {
  slow {
    set libraries [concat $cell_slow_libs $macro_slow_libs]
  }
  fast {
    set libraries [concat $cell_fast_libs $macro_fast_libs]
  }
  typ {
    # each typical view lies beside its slow one, named alike
    set libraries {}
    foreach library [concat $cell_slow_libs $macro_slow_libs] {
      lappend libraries [string map {slow_1p08V_125C typ_1p20V_25C} $library]
    }
  }
  default {
    error "timing view: no libraries for corner $corner"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $results_dir/final.odb

# parasitics
# the kit's extraction rules are nominal only, so the slow and fast corners scale the
# capacitance by 1.12 and 0.88, as sign-off does
set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set nominal_spef $view_dir/work/${design}_${corner}_nominal.spef
set spef_file $view_dir/${design}_$corner.spef
file mkdir [file dirname $nominal_spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $nominal_spef
exec python3 $project_root/scripts/scale_spef.py --factor $capacitance_factor $nominal_spef $spef_file
file delete $nominal_spef
read_spef $spef_file

# constraints
# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# reports
report_clock_latency
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# view
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
