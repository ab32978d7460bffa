set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl

set design_file [setting_from_env READ_DESIGN $results_dir/final.def]
set spef_file [setting_from_env READ_SPEF ""]
set corner [setting_from_env READ_CORNER slow]
set report_file [setting_from_env READ_REPORT $results_dir/read_port_paths_$corner.txt]

# one corner a session, as sign-off times them
set libs [dict get [list slow [concat $cell_slow_libs $macro_slow_libs] fast [concat $cell_fast_libs $macro_fast_libs]] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $design_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![file readable $spef_file]} {
  error "read port paths: no SPEF ($spef_file)"
}
read_spef $spef_file

# worst slack of a group of paths, or an error where none is timed
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "read port paths: no timed path for $args"
  }
  return [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

# read side: macro output to capture register; launch side: registers to the read port
set lines [list "read port paths of $design_file at the $corner corner, worst slack in ns" \
  [format "%-56s %10s %10s %10s %10s" macro read_setup read_hold input_setup input_hold]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $read_macro_master} {
    continue
  }
  set name [$inst getName]
  set outputs [get_pins $name/A_DOUT*]
  set inputs [get_pins [list $name/A_ADDR* $name/A_MEN $name/A_REN $name/A_WEN]]
  lappend lines [format "%-56s %10s %10s %10s %10s" $name \
    [worst max -from $outputs] [worst min -from $outputs] [worst max -to $inputs] [worst min -to $inputs]]
}
if {[llength $lines] != 10} {
  error "read port paths: found [expr {[llength $lines] - 2}] macros of $read_macro_master, not 8"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
