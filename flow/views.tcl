# libraries of one corner
# each typical library lies beside its slow one, named alike
proc corner_libraries {corner} {
  global cell_slow_libs macro_slow_libs cell_fast_libs macro_fast_libs
  switch $corner {
    slow { return [concat $cell_slow_libs $macro_slow_libs] }
    fast { return [concat $cell_fast_libs $macro_fast_libs] }
    typ { return [string map {slow_1p08V_125C typ_1p20V_25C} [concat $cell_slow_libs $macro_slow_libs]] }
  }
  error "no libraries for corner $corner"
}

# the routed block at the three corners, with the parasitics of the hand-off
proc read_routed_corners {spef_dir} {
  global tech_lef cell_lef macro_lefs results_dir design
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $results_dir/final.def
  read_corner_parasitics $spef_dir
}

proc read_corner_parasitics {spef_dir} {
  global design
  foreach corner {slow typ fast} {
    set spef $spef_dir/${design}_$corner.spef
    if {![file readable $spef]} {
      error "no parasitics for corner $corner ($spef)"
    }
    read_spef -corner $corner $spef
  }
}

# worst setup and hold slack of every signal port, one line a port:
# name, direction, setup and hold slack in ns, or "none" where no path is timed
proc port_slack {port direction delay scene} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set options [list $side $port -path_delay $delay -group_path_count 1]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  set worst none
  foreach end [find_timing_paths {*}$options] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_port_slacks {file {scene ""}} {
  set lines {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [get_full_name $port] in {smp_clk fab_clk}} {
      continue
    }
    set setup [port_slack $port $direction max $scene]
    set hold [port_slack $port $direction min $scene]
    lappend lines [format "%s\t%s\t%s\t%s" [get_full_name $port] $direction \
      [expr {$setup eq "none" ? $setup : [format %.4f $setup]}] \
      [expr {$hold eq "none" ? $hold : [format %.4f $hold]}]]
  }
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [join [lsort $lines] \n]
  close $channel
  puts "port slacks: [llength $lines] ports written to $file"
}
