source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/6_place.odb
foreach lib [concat $cell_slow_libs $macro_slow_libs] {
  read_liberty $lib
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_has_loads {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# clock domain of a net
# followed back through buffers, inverters and clock gates to the clock port
proc clock_port {net} {
  global clock_gate_master clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock_ports($net) [$bterm getName]
      return $clock_ports($net)
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $clock_gate_master} {
    set clock_ports($net) [clock_port [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
    set clock_ports($net) [clock_port [[$inst findITerm A] getNet]]
  } else {
    error "clock net [$net getName] is driven by $master [$inst getName]"
  }
  return $clock_ports($net)
}

# scan flops by domain
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $domain]} {
    error "[$inst getName] is clocked from $domain, which has no scan chains"
  }
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# regions
# a domain's flops are cut in two by count across the longer side of their
# bounding box, again and again, until there is one region for each chain
proc split_regions {records count} {
  if {$count == 1} {
    return [list $records]
  }
  set xs [lmap record $records {lindex $record 1}]
  set ys [lmap record $records {lindex $record 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $records]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [split_regions [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_regions [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc centre_x {records} {
  set total 0.0
  foreach record $records {
    set total [expr {$total + [lindex $record 1]}]
  }
  return [expr {$total / [llength $records]}]
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# order within a region
# upright bands, up one and down the next, from the side nearer the chain's
# scan input, in an even number so that the chain ends on the same side of
# the region as it starts, the side that faces the scan pins
proc order_region {records start_x} {
  global scan_band_width
  set xs [lmap record $records {lindex $record 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set pairs [expr {max(1, round(($x1 - $x0) / (2.0 * $scan_band_width)))}]
  set band_count [expr {2 * $pairs}]
  set band_width [expr {max(($x1 - $x0) / $band_count, 1e-3)}]
  set reverse [expr {abs($start_x - $x1) < abs($start_x - $x0)}]
  for {set band 0} {$band < $band_count} {incr band} {
    set bands($band) {}
  }
  foreach record $records {
    set band [expr {min($band_count - 1, int(([lindex $record 1] - $x0) / $band_width))}]
    if {$reverse} {
      set band [expr {$band_count - 1 - $band}]
    }
    lappend bands($band) $record
  }
  set ordered {}
  for {set band 0} {$band < $band_count} {incr band} {
    if {$band % 2 == 0} {
      set ordered [concat $ordered [lsort -real -increasing -index 2 $bands($band)]]
    } else {
      set ordered [concat $ordered [lsort -real -decreasing -index 2 $bands($band)]]
    }
  }
  return $ordered
}

# chains
# chains go to regions in order of x, matched to their scan inputs
set chain 0
dict for {domain count} $scan_chains {
  if {![info exists flops($domain)]} {
    error "no scan flops on $domain"
  }
  set regions [split_regions $flops($domain) $count]
  set region_order [lsort -real -index 1 [lmap region $regions {list $region [centre_x $region]}]]
  set chain_order {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chain_order [list [expr {$chain + $index}] [port_x "$scan_in_port\[[expr {$chain + $index}]\]"]]
  }
  set chain_order [lsort -real -index 1 $chain_order]
  foreach entry $region_order chain_entry $chain_order {
    lassign $chain_entry index start_x
    set chains($index) [order_region [lindex $entry 0] $start_x]
    set chain_domain($index) $domain
  }
  incr chain $count
}
set chain_count $chain

# synchronizer ends
# no chain may end on a synchronizer flop, because the first stage would then
# reach scan_out through logic. The last other flop of the chain moves to its end.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $chains($chain) end 0]
  if {![regexp $synchronizer_pattern [$last getName]]} {
    continue
  }
  for {set index [expr {[llength $chains($chain)] - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp $synchronizer_pattern [[lindex $chains($chain) $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer flops"
  }
  set record [lindex $chains($chain) $index]
  set chains($chain) [concat [lreplace $chains($chain) $index $index] [list $record]]
  puts "scan stitch: chain $chain ended on [string map {\\ {}} [$last getName]],\
    now on [string map {\\ {}} [[lindex $record 0] getName]]"
}

# stitch
lassign $scan_out_gate gate_master_name gate_data_pin gate_mode_pin gate_output_pin
set gate_master [$db findMaster $gate_master_name]
set scan_mode_net [[$block findBTerm $scan_mode_port] getNet]
set freed_nets {}
set core_y0 [[$block getCoreArea] yMin]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_port connect $previous
  }
  foreach record $chains($chain) {
    set flop [lindex $record 0]
    set scan_data [$flop findITerm SCD]
    set old [$scan_data getNet]
    if {$old ne "NULL"} {
      $scan_data disconnect
      lappend freed_nets [$old getName]
    }
    $scan_data connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
  }

  # scan_out through an AND with scan_mode
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set port_net [$out_port getNet]
  set old_driver [net_driver $port_net]
  if {$old_driver ne ""} {
    $old_driver disconnect
    set old_net [odb::dbNet_create $block "scan_out_tie_$chain"]
    $old_driver connect $old_net
    lappend freed_nets [$old_net getName]
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm $gate_data_pin] connect $previous
  [$gate findITerm $gate_mode_pin] connect $scan_mode_net
  [$gate findITerm $gate_output_pin] connect $port_net
  set pin_box [$out_port getBBox]
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {$core_y0 + [ord::microns_to_dbu $row_height]}]
  $gate setPlacementStatus PLACED
}

# sweep
# ties and buffers left without loads by the stitch go, and their nets with them
set removed 0
set freed_nets [lsort -unique $freed_nets]
while {[llength $freed_nets]} {
  set net [$block findNet [lindex $freed_nets end]]
  set freed_nets [lrange $freed_nets 0 end-1]
  if {$net eq "NULL" || [net_has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+|inv_[0-9]+)$} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set freed_nets [concat $freed_nets $inputs]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan stitch: $removed ties and buffers removed"

# chain list and lengths
set list_file [open $results_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order 0
  set length 0.0
  lassign [list [port_x "$scan_in_port\[$chain\]"] 0.0] x y
  foreach record $chains($chain) {
    lassign $record flop flop_x flop_y
    set length [expr {$length + abs($flop_x - $x) + abs($flop_y - $y)}]
    lassign [list $flop_x $flop_y] x y
    puts $list_file "$chain $order [string map {\\ {}} [$flop getName]] $chain_domain($chain)"
    incr order
  }
  set length [expr {$length + abs([port_x "$scan_out_port\[$chain\]"] - $x) + $y}]
  puts [format "scan stitch: chain %2d %s %5d flops, %.0f um from scan_in to scan_out" \
    $chain $chain_domain($chain) $order $length]
}
close $list_file

# port buffers
# every port that switches gets a buffer of its own. buffer_ports leaves out
# the scan ports, which func holds constant by case analysis, so these get
# theirs from insert_buffer.
buffer_ports
set held_ports [list $scan_enable_port $scan_mode_port]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend held_ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
foreach port $held_ports {
  set name [[[$block findBTerm $port] getNet] getName]
  insert_buffer -net $name -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer -net_name port_net
}

# repair and legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $results_dir/6_stitch.odb
write_def $results_dir/6_stitch.def
