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
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -load_ratio $cts_load_ratio]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options -no_inverters -buf_list $gated_tree_cells \
  -sink_clustering_buffer $gated_tree_leaf_cell
set other_clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $sample_clock_port} {
      lappend other_clock_nets [get_nets -of_objects $source]
    }
  }
}
clock_tree_synthesis -clk_nets [concat $tap_nets $other_clock_nets] {*}$tree_options -buf_list $tree_cells

# macro read clocks
# The 512x16 read answers 6.7 ns after its clock at the slow corner and
# is the sample clock's longest path, so the read clock must reach the
# macro, late, at least the read lead before it reaches its capture
# registers, early.
# The builder balances nominal arrivals and hangs the macro at the end
# of its own branch, which leaves the derates against the read. The
# buffer that drives the macro pin stays beside it, so the pin keeps a
# sharp edge; its input moves up the branch to the first net from which
# the macro is reached in time and that has room under the fanout limit.
# Buffers left without loads are removed.
proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
# the rising clock's early or late arrival at the slow corner, derates included
proc clock_arrival {iterm edge} {
  set pin [get_pins [$iterm getName /]]
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early]
      || ![string is double -strict $late]} {
    error "macro clocks: no clock arrival at [$iterm getName /]"
  }
  return [set $edge]
}
proc branch_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set buffer [$driver getInst]
  if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] || [string match clock_trunk* [$buffer getName]]} {
    return "NULL"
  }
  return $buffer
}
estimate_parasitics -placement
set read_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $read_macro_master} {
    lappend read_macros $inst
  }
}
set moved_macros 0
foreach inst $read_macros {
  set clock_pin [$inst findITerm $read_macro_clock_pin]
  set capture ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || ![[$register getMaster] isSequential]} {
        continue
      }
      foreach register_pin [$register getITerms] {
        if {[[$register_pin getMTerm] getSigType] eq "CLOCK"} {
          set arrival [clock_arrival $register_pin early]
          if {$capture eq "" || $arrival < $capture} {
            set capture $arrival
          }
        }
      }
    }
  }
  # a buffer on the read data would hide the capture registers, and the
  # macro would keep its late branch without a word
  if {$capture eq ""} {
    error "macro clocks: no capture register found on the outputs of [$inst getName]"
  }
  set own [clock_arrival $clock_pin late]
  set capture [expr {$capture - $read_macro_lead}]
  if {$own <= $capture} {
    puts [format "macro clocks: %s keeps its branch (%.3f ns, capture registers less the lead %.3f ns)" [$inst getName] $own $capture]
    continue
  }
  # a buffer of its own at the pin
  if {[clock_loads [$clock_pin getNet]] > 1 || [branch_buffer [$clock_pin getNet]] eq "NULL"} {
    lassign [centre [$clock_pin getBBox]] x y
    insert_buffer -buffer_cell $gate_buffer_cell -load_pins [get_pins [$clock_pin getName /]] -location [list $x $y] \
      -buffer_name macro_clock -net_name macro_clock
    estimate_parasitics -placement
  }
  set own_buffer [branch_buffer [$clock_pin getNet]]
  set own_input [$own_buffer findITerm A]
  set delay [expr {[clock_arrival $clock_pin late] - [clock_arrival $own_input late]}]
  # up the branch
  set from [$own_input getNet]
  set single [expr {[clock_loads $from] == 1}]
  set net $from
  set target "NULL"
  while {[set buffer [branch_buffer $net]] ne "NULL"} {
    set load_pin [$buffer findITerm A]
    set arrival [expr {[clock_arrival $load_pin late] + $delay}]
    set net [$load_pin getNet]
    if {$arrival <= $capture && [clock_loads $net] + 1 - $single <= $max_fanout} {
      set target $net
      break
    }
    set single [expr {$single && [clock_loads $net] == 1}]
  }
  if {$target eq "NULL"} {
    puts [format "macro clocks: %s keeps its branch (%.3f ns, capture registers less the lead %.3f ns), no net above is early enough with room" \
      [$inst getName] $own $capture]
    continue
  }
  $own_input disconnect
  $own_input connect $target
  incr moved_macros
  puts [format "macro clocks: %s %s: %s takes %s in place of %s, %.3f ns in place of %.3f, capture registers less the lead %.3f ns" \
    [$inst getName] $read_macro_clock_pin [$own_buffer getName] [$target getName] [$from getName] $arrival $own $capture]
  set net $from
  while {$net ne "NULL" && [clock_loads $net] == 0} {
    set buffer [[$net getFirstOutput] getInst]
    set next [[$buffer findITerm A] getNet]
    puts "macro clocks: removed [$buffer getName], its net has no loads"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
  }
}
puts "macro clocks: $moved_macros read clock branches moved up"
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
