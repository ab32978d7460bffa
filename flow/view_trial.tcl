source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set mode [setting_from_env VIEW_MODE func]
set corner [setting_from_env VIEW_CORNER slow]
set view_dir [setting_from_env VIEW_DIR $project_root/build/handoff]
set trial_dir [setting_from_env TRIAL_DIR $view_dir/work/trial]
set view_file $view_dir/${design}_${mode}_$corner.lib
set slack_file $trial_dir/view_${mode}_$corner.tsv

# libraries
# the standard cells serve only the drivers of the top's ports
set cell_library [lindex [corner_libraries $corner] 0]
read_liberty $cell_library
if {![file readable $view_file]} {
  error "view trial: no timing view $view_file"
}
read_liberty $view_file

# top
# the block is the one cell of the top, each of its pins tied to a top port of
# the same name, with ideal wires in between
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects [get_lib_cells ${design}_${mode}_$corner/$design]] {
  set name [get_full_name $pin]
  set bit ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [get_property $pin direction]
  dict lappend bits $name {*}$bit
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[llength [dict get $bits $name]]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
file mkdir $trial_dir
set top_file $trial_dir/top_${mode}_$corner.v
set channel [open $top_file w]
puts $channel "module ${design}_top ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $top_file
link_design ${design}_top

# clocks
set period [dict get {func {smp_clk 7.142 fab_clk 13.333} shift {smp_clk 40.0 fab_clk 40.0}} $mode]
foreach clock {smp_clk fab_clk} {
  create_clock -name $clock -period [dict get $period $clock] [get_ports $clock]
}
set_clock_uncertainty -setup 0.24 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.40 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {smp_clk fab_clk}]
set_propagated_clock [all_clocks]

# modes
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]
} else {
  set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads, as the block's constraints set them
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {smp_clk fab_clk}]
set_load 0.030 [all_outputs]

# on-chip variation
# the view's arcs are nominal, so these derates reach the block's instance as they reach any cell
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# insertion delay
# the budgets count from the mean clock arrival at the block's registers,
# which the view does not hold: it gives only the earliest and latest clock
# pin. The top takes the midpoint of the view's min and max clock tree paths
# at the slew that reaches the pin, but for smp_clk, whose earliest pins are
# the macro clock pins, a branch level above most registers, so that the
# midpoint lies below the mean at the slow corner. For smp_clk
# the top counts from the mean of the insertion delay table that the run which
# wrote the view hands off with it.
set mean_reference_clocks {smp_clk}
proc table_value {table slew} {
  lassign $table indices values
  set count [llength $indices]
  for {set at 1} {$at < $count - 1 && [lindex $indices $at] < $slew} {incr at} {}
  set x0 [lindex $indices $at-1]
  set x1 [lindex $indices $at]
  set y0 [lindex $values $at-1]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc clock_tree_paths {file clock} {
  set text [read [set channel [open $file]]]
  close $channel
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "\n    pin(" $text $start+1]
  set paths {}
  foreach {- type template values} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
      [string range $text $start $end]] {
    dict set paths $type [list [dict get $templates $template] [split $values ,]]
  }
  if {[dict size $paths] != 2} {
    error "view trial: $file gives $clock no min and max clock tree path"
  }
  return $paths
}

set insertion_file $view_dir/${design}_${mode}_${corner}_insertion.tsv
if {![file readable $insertion_file]} {
  error "view trial: no insertion delay table $insertion_file"
}
set lines [split [string trimright [read [set channel [open $insertion_file]]]] \n]
close $channel
if {[lindex $lines 0] ne [join {clock corner mean_ns earliest_ns latest_ns} \t]} {
  error "view trial: $insertion_file does not start with the line of column names"
}
set means {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  set numbers [lmap value [lrange $fields 2 end] {string is double -strict $value}]
  if {[llength $fields] != 5 || [lindex $fields 1] ne $corner || 0 in $numbers} {
    error "view trial: $insertion_file: cannot read \"$line\" for the $corner corner"
  }
  dict set means [lindex $fields 0] [lindex $fields 2]
}

set insertion {}
foreach clock {smp_clk fab_clk} {
  if {![dict exists $means $clock]} {
    error "view trial: $insertion_file gives no mean insertion delay of $clock"
  }
  set mean [dict get $means $clock]
  set paths [clock_tree_paths $view_file $clock]
  set slew [get_property [get_pins u_block/$clock] slew_max_rise]
  set early [table_value [dict get $paths min] $slew]
  set late [table_value [dict get $paths max] $slew]
  set midpoint [expr {($early + $late) / 2}]
  if {$clock in $mean_reference_clocks} {
    dict set insertion $clock $mean
    set reference "the mean arrival"
  } else {
    dict set insertion $clock $midpoint
    set reference "the midpoint"
  }
  puts [format "view trial: %s insertion %.4f ns, %s (clock tree paths %.4f to %.4f ns at a slew of %.4f ns, midpoint %.4f, mean arrival %.4f)" \
    $clock [dict get $insertion $clock] $reference $early $late $slew $midpoint $mean]
}

# port budgets of the specification
proc budget {direction clock delay ports {add ""}} {
  set shift [dict get $::insertion $clock]
  set reference [list -clock $clock -reference_pin [get_pins u_block/$clock] {*}$add]
  if {$direction eq "input"} {
    set_input_delay {*}$reference -max [expr {$delay + $shift}] [get_ports $ports]
    set_input_delay {*}$reference -min $shift [get_ports $ports]
  } else {
    set_output_delay {*}$reference -max [expr {$delay - $shift}] [get_ports $ports]
    set_output_delay {*}$reference -min [expr {-$shift}] [get_ports $ports]
  }
}

set ahb_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}
set ahb_outputs {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
if {$mode eq "func"} {
  budget input smp_clk 2.75 {smp_data[*] smp_valid[*]}
  budget input smp_clk 3.9 rec_ready
  budget output smp_clk 3.9 {rec_data[*] rec_valid}
  budget input fab_clk 6.0 [concat $ahb_inputs fab_rst_n]
  budget output fab_clk 6.0 $ahb_outputs
} else {
  budget input smp_clk 10.0 {smp_data[*] smp_valid[*] rec_ready}
  budget output smp_clk 10.0 {rec_data[*] rec_valid}
  budget input fab_clk 10.0 $ahb_inputs
  budget output fab_clk 10.0 $ahb_outputs
  budget input smp_clk 10.0 {scan_en scan_mode scan_in[*] smp_rst_n fab_rst_n}
  budget input fab_clk 10.0 {scan_en scan_mode scan_in[*] smp_rst_n fab_rst_n} -add_delay
  budget output smp_clk 10.0 {scan_out[*]}
  budget output fab_clk 10.0 {scan_out[*]} -add_delay
}

# port slacks
write_port_slacks $slack_file
