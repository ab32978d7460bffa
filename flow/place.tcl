source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/5_pdn.odb
foreach lib [concat $cell_slow_libs $macro_slow_libs] {
  read_liberty $lib
}

# timing setup
read_sdc $sdc_file
set sdc [open $sdc_file]
set sdc_text [read $sdc]
close $sdc
if {![regexp -line {^\s*set_timing_derate} $sdc_text]} {
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads

# target density
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set density [expr {$cell_area / $row_area + $place_density_margin}]
puts [format "place: cells take %.1f%% of the rows, target density %.2f" \
  [expr {100.0 * $cell_area / $row_area}] $density]

# placement
global_placement -timing_driven -density $density

# the legalizer treats a partial blockage as a hard one and would empty the
# macro logic channels, so the channel limits end with global placement.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] spares.tcl]

# the functional SDC holds scan_en at 0 by case analysis, and its net still
# needs a buffer tree for shift.
estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts [format "place: setup %s WNS %.3f ns TNS %.3f ns" $name $worst $total]
}
report_wns
report_tns
report_checks -path_delay max -group_path_count 1

write_db $results_dir/6_place.odb
write_def $results_dir/6_place.def
