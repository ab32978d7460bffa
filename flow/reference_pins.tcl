source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set mode_sdc [setting_from_env REFERENCE_SDC $sdc_file]
set spef_dir [setting_from_env VIEW_DIR $project_root/build/handoff]
set pins_file [setting_from_env REFERENCE_PINS $spef_dir/work/reference_pins.tsv]

read_routed_corners $spef_dir

# the helper picks the register nearest the mean arrival at all three corners at once
set ::clock_tree_built 1
read_sdc $mode_sdc
read_corner_parasitics $spef_dir

# each clock's register, with the mean arrival and the register's own at every corner
set lines {}
foreach clock {smp_clk fab_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "reference pins: no register found for $clock"
  }
  set pin [get_full_name [lindex $words $at+1]]
  foreach corner {slow typ fast} {
    set mean [mean_clock_arrival $clock $corner]
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      error "reference pins: cannot read the arrival at $pin"
    }
    lappend lines [format "%s\t%s\t%s\t%.6f\t%.6f" $clock $pin $corner $mean [expr {($early + $late) / 2}]]
    puts [format "reference pins: %s %s %s mean %.4f register %.4f" $clock $pin $corner $mean [expr {($early + $late) / 2}]]
  }
}
file mkdir [file dirname $pins_file]
set channel [open $pins_file w]
puts $channel [join $lines \n]
close $channel
