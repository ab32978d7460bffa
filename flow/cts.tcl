source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_corner_libraries
read_db $results_dir/6_stitch.odb
set_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set half [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]

proc centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sample clock sinks by arm of the L
set arms {nw {} sw {} se {}}
foreach pin [get_pins -of_objects [get_nets $sample_clock_port] -filter "direction == input"] {
  lassign [centre [[sta::sta_to_db_inst [$pin instance]] getBBox]] x y
  if {$y > $half} {
    set arm nw
  } elseif {$x > $half} {
    set arm se
  } else {
    set arm sw
  }
  dict lappend arms $arm [list $pin $x $y]
}

# trunk
# Buffers stand at the port and at equal steps to the centre of each arm's
# sinks. The south-east trunk runs down the notch edge first, so that it
# stays clear of the notch.
lassign [centre [[lindex [[$block findBTerm $sample_clock_port] getBPins] 0] getBBox]] port_x port_y
set port_x [expr {$port_x - 10.0}]
create_ndr -name clock_trunk -width *2 -spacing *2
set tap_nets {}
dict for {arm sinks} $arms {
  set centre_x 0.0
  set centre_y 0.0
  foreach sink $sinks {
    set centre_x [expr {$centre_x + [lindex $sink 1] / [llength $sinks]}]
    set centre_y [expr {$centre_y + [lindex $sink 2] / [llength $sinks]}]
  }
  set drop [expr {abs($centre_y - $port_y)}]
  set length [expr {abs($centre_x - $port_x) + $drop}]
  puts [format "trunk: arm %s, %d sinks, centre at %.0f %.0f, %.0f um from the port" \
    $arm [llength $sinks] $centre_x $centre_y $length]

  set loads [lmap sink $sinks {lindex $sink 0}]
  for {set step $trunk_segments} {$step >= 0} {incr step -1} {
    set share [expr {double($step) / $trunk_segments}]
    if {$arm eq "se"} {
      set run [expr {$share * $length}]
      if {$run <= $drop} {
        set x $port_x
        set y [expr {$port_y - $run}]
      } else {
        set x [expr {$port_x + $run - $drop}]
        set y $centre_y
      }
    } else {
      set x [expr {$port_x + $share * ($centre_x - $port_x)}]
      set y [expr {$port_y + $share * ($centre_y - $port_y)}]
    }
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location [list $x $y] \
      -buffer_name clock_trunk_${arm}_$step -net_name clock_trunk_${arm}_$step]
    set output [get_nets -of_objects [get_pins [get_name $buffer]/X]]
    assign_ndr -ndr clock_trunk -net [get_full_name $output]
    set_net_routing -layers $trunk_layers $output
    if {$step == $trunk_segments} {
      lappend tap_nets $output
    }
    set loads [get_pins [get_name $buffer]/A]
  }
}

# clock gates of both clocks
set gated_nets {}
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] >= $gate_tree_span} {
    lappend gated_nets [get_nets [$net getName]]
    continue
  }
  set x 0.0
  set y 0.0
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
  foreach iterm $loads {
    lassign [centre [[$iterm getInst] getBBox]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  insert_buffer -buffer_cell $gate_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name clock_gated -net_name clock_gated
  incr gate_buffers
}
puts "trunk: $gate_buffers clock gates with one buffer, [llength $gated_nets] with a tree"
detailed_placement
estimate_parasitics -placement

# branches
# trees behind the gates come first, so that the branches above them
# allow for their delay
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options -no_inverters -buf_list $gated_tree_cells
set other_clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $sample_clock_port} {
      lappend other_clock_nets [get_nets -of_objects $source]
    }
  }
}
clock_tree_synthesis -clk_nets [concat $tap_nets $other_clock_nets] {*}$tree_options -buf_list $tree_cells

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_slack_by_clock tree

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
drop_macro_hold_margin
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_slack_by_clock cts
report_checks -path_delay max -scenes slow -group_path_count 1
report_checks -path_delay min -scenes fast -group_path_count 1

write_db $results_dir/7_cts.odb
write_def $results_dir/7_cts.def
