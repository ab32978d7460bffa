source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_corner_libraries
read_db $results_dir/6_stitch.odb
set_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# Estimates follow the extraction rules, so the builder balances the
# delays that the routed wires will have: with the platform's wire values
# alone a clock wire was priced at 2.5 ohm/um where Metal4 and Metal5 have
# 0.6 to 0.7, and the skew grew from 0.23 to 0.35 ns once routed.
set_extraction_rules_file $extraction_rules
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
set tap_buffers {}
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
      dict set tap_buffers $arm [get_name $buffer]
    }
    set loads [get_pins [get_name $buffer]/A]
  }
}

# clock gates of both clocks
set gated_nets {}
set gate_buffers 0
set small_buffers 0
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
  set cell $gate_buffer_cell
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < $gate_buffer_small_span} {
    set cell $gate_buffer_small_cell
    incr small_buffers
  }
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name clock_gated -net_name clock_gated
  incr gate_buffers
}
puts "trunk: $gate_buffers clock gates with one buffer ($small_buffers of them $gate_buffer_small_cell), [llength $gated_nets] with a tree"
detailed_placement
estimate_parasitics -placement

# branches
# trees behind the gates come first, so that the branches above them
# allow for their delay
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -load_ratio $cts_load_ratio]
# the builder takes sg13g2_buf_16 for the roots and leaves of these trees
# whatever the list says (714 on the first 256x32 layout), so the larger
# buffers are kept from it here
set_dont_use $gated_tree_dont_use
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options -no_inverters -buf_list $gated_tree_cells \
  -sink_clustering_buffer $gated_tree_leaf_cell
unset_dont_use $gated_tree_dont_use
set other_clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $sample_clock_port} {
      lappend other_clock_nets [get_nets -of_objects $source]
    }
  }
}
clock_tree_synthesis -clk_nets [concat $tap_nets $other_clock_nets] {*}$tree_options -buf_list $tree_cells

# arms of the trunk
# the rising clock's late arrival at the slow corner, derates included
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    error "arms: no clock arrival at [get_full_name $pin]"
  }
  return $late
}
# every 16th register clock pin of each arm, by the arm of the sink that
# feeds it
set arm_registers {nw {} sw {} se {}}
set count 0
foreach pin [all_registers -clock [get_clocks $sample_clock_port] -clock_pins] {
  if {[incr count] % 16} {
    continue
  }
  lassign [centre [[sta::sta_to_db_inst [$pin instance]] getBBox]] x y
  if {$y > $half} {
    dict lappend arm_registers nw $pin
  } elseif {$x > $half} {
    dict lappend arm_registers se $pin
  } else {
    dict lappend arm_registers sw $pin
  }
}
proc arm_means {} {
  global arm_registers
  set means {}
  dict for {arm pins} $arm_registers {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin]}]
    }
    dict set means $arm [expr {$sum / [llength $pins]}]
  }
  return $means
}
estimate_parasitics -placement
set means [arm_means]
puts [format "arms: mean arrivals %s" [join [lmap {arm mean} $means {format "%s %.3f" $arm $mean}] ", "]]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set delays 0
dict for {arm mean} $means {
  set count [expr {round(($latest - $mean) / $arm_delay_step)}]
  set load [get_pins [dict get $tap_buffers $arm]/A]
  lassign [centre [[sta::sta_to_db_inst [$load instance]] getBBox]] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $arm_delay_cell -load_pins $load -location [list $x $y] \
      -buffer_name clock_arm_$arm -net_name clock_arm_$arm]
    set load [get_pins [get_name $buffer]/A]
    incr delays
  }
}
if {$delays} {
  estimate_parasitics -placement
  set means [arm_means]
  puts [format "arms: mean arrivals %s" [join [lmap {arm mean} $means {format "%s %.3f" $arm $mean}] ", "]]
}
puts "arms: $delays delay buffers ahead of the taps"

# macro clock pins
# a macro hangs on a branch like a gate, one level above the registers
# behind the gates, so it is reached early; each pin gets the difference to
# its arm's mean in buffers of its own
set macro_delays 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $history_master && $master ne $accumulator_master} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set arm [expr {$y > $half ? "nw" : ($x > $half ? "se" : "sw")}]
  foreach iterm [$inst getITerms] {
    # the BIST clocks are tied off
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set load [get_pins [$iterm getName /]]
    set arrival [clock_arrival $load]
    set count [expr {round(([dict get $means $arm] - $arrival) / $macro_delay_step)}]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $macro_delay_cell -load_pins $load -location [list $pin_x $pin_y] \
        -buffer_name macro_clock -net_name macro_clock]
      set load [get_pins [get_name $buffer]/A]
      incr macro_delays
    }
    if {$count > 0} {
      estimate_parasitics -placement
      puts [format "macro clocks: %s %.3f ns, arm %s mean %.3f ns, %d buffers, now %.3f ns" [$iterm getName /] \
        $arrival $arm [dict get $means $arm] $count [clock_arrival [get_pins [$iterm getName /]]]]
    }
  }
}
puts "macro clocks: $macro_delays delay buffers"
detailed_placement
detailed_placement

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_slack_by_clock tree

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_port_buffers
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
