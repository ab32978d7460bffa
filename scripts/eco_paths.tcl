# Worst setup and hold slack of the paths through each cell of a revision's
# mapping (the spares it uses, and the base's cells whose inputs move), at one corner a session (as sign-off times them), on the
# revision's routed layout with sign-off's parasitics of that corner.
# Gates: paths through their output. Flip-flops: paths to their D input
# and paths launched by their clock. A cell or side with no timed path is
# written as "untimed" (the first stage of a synchronizer on its crossing
# side, a tie cell), never as a slack.
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl

set design_file [setting_from_env ECO_PATHS_DESIGN ""]
set spef_file [setting_from_env ECO_PATHS_SPEF ""]
set mapping_file [setting_from_env ECO_PATHS_MAPPING ""]
set corner [setting_from_env ECO_PATHS_CORNER slow]
set report_file [setting_from_env ECO_PATHS_REPORT ""]

foreach {name value} [list design $design_file SPEF $spef_file mapping $mapping_file report $report_file] {
  if {$value eq ""} {
    error "eco paths: no $name file given"
  }
}
if {![file readable $spef_file]} {
  error "eco paths: no SPEF ($spef_file)"
}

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
read_spef $spef_file

# the used spares and their masters, from the mapping (tab separated, header line "cell master instance pin net")
set masters [dict create]
set channel [open $mapping_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "cell\t*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "eco paths: unread mapping line: $line"
  }
  dict set masters [lindex $fields 2] [lindex $fields 1]
}
close $channel
if {![dict size $masters]} {
  error "eco paths: no cell in $mapping_file"
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return untimed
  }
  return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

set lines [list "paths through the cells of the revision's mapping on $design_file at the $corner corner, worst slack in ns" \
  [format "%-24s %-18s %10s %10s %10s %10s" instance master in_setup in_hold out_setup out_hold]]
foreach inst [lsort [dict keys $masters]] {
  set master [dict get $masters $inst]
  if {[get_cells -quiet $inst] eq ""} {
    error "eco paths: $inst of the mapping is not in $design_file"
  }
  if {$master eq $spare_flop_master} {
    set in [list -to [get_pins $inst/D]]
    set out [list -from [get_pins $inst/CLK]]
  } else {
    set outputs [get_pins -quiet -filter "direction == output" $inst/*]
    set in [list -through $outputs]
    set out $in
  }
  lappend lines [format "%-24s %-18s %10s %10s %10s %10s" $inst $master \
    [worst max {*}$in] [worst min {*}$in] [worst max {*}$out] [worst min {*}$out]]
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
