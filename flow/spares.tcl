# spare cells, sourced by the placement stage after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# domains
# a flop's domain is the clock port behind its clock pin, through gates and
# buffers. A spare flop takes the reset net of the nearest flop of its
# domain, since synthesis has already buffered both resets.
proc clock_root {net} {
  global clock_gate_master clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $clock_gate_master} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

set domain_ports {sample smp_clk fabric fab_clk}
set flop_records {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  set reset [$inst findITerm RESET_B]
  if {$clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set root [clock_root [$clock getNet]]
  set reset_net [$reset getNet]
  if {[$reset_net getSigType] in {POWER GROUND}} {
    continue
  }
  set tied 0
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  foreach {domain port} $domain_ports {
    if {$root eq $port && !$tied} {
      lappend flop_records [list {*}[$inst getLocation] $domain $reset_net]
    }
  }
}
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

proc domain_reset {domain x y} {
  set best ""
  set best_distance ""
  foreach record $::flop_records {
    lassign $record flop_x flop_y flop_domain net
    if {$flop_domain ne $domain} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no $domain flop to take a reset from"
  }
  return $best
}

proc flop_domain {x0 y0 x1 y1} {
  set counts [dict create sample 0 fabric 0]
  foreach record $::flop_records {
    lassign $record x y domain
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr counts $domain
    }
  }
  return [expr {[dict get $counts fabric] > [dict get $counts sample] ? "fabric" : "sample"}]
}

# logic cells, placed by global placement
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend logic_cells [list $inst {*}[$inst getLocation]]
}

proc anchor_near {records x y} {
  set best ""
  set best_distance ""
  foreach record $records {
    set distance [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $record
      set best_distance $distance
    }
  }
  return [lrange $best 1 2]
}

proc centre_of {records} {
  set sum_x 0.0
  set sum_y 0.0
  foreach record $records {
    set sum_x [expr {$sum_x + [lindex $record 1]}]
    set sum_y [expr {$sum_y + [lindex $record 2]}]
  }
  set count [llength $records]
  return [anchor_near $records [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc cells_matching {pattern} {
  set records {}
  foreach record $::logic_cells {
    if {[regexp $pattern [[lindex $record 0] getName]]} {
      lappend records $record
    }
  }
  if {![llength $records]} {
    error "spares: no cell matches $pattern"
  }
  return $records
}

# one group
# cells go in short rows around the anchor and the legalizer finds their sites.
# A flop's scan input is left for the stitch, since the tie net is kept.
set spare_count [dict create]
proc add_group {name kinds anchor domain} {
  global db block domain_ports scan_enable_net spare_tie_low spare_tie_high spare_count row_height
  lassign $anchor x y
  set clock_net [[$block findBTerm [dict get $domain_ports $domain]] getNet]
  set reset_net [domain_reset $domain $x $y]
  set row_dbu [ord::microns_to_dbu $row_height]

  lassign $spare_tie_low low_master low_pin
  lassign $spare_tie_high high_master high_pin
  set tie [odb::dbInst_create $block [$db findMaster $low_master] "spare_${name}_tielo"]
  set tie_net [odb::dbNet_create $block "spare_${name}_tie"]
  [$tie findITerm $low_pin] connect $tie_net
  set high [odb::dbInst_create $block [$db findMaster $high_master] "spare_${name}_tiehi"]
  set cells [list $tie $high]

  foreach {kind count master_name} $kinds {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$index"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $reset_net }
          SCE { $iterm connect $scan_enable_net }
          SCD { }
          default { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
      dict incr spare_count $master_name
    }
  }
  dict incr spare_count $low_master
  dict incr spare_count $high_master

  set offset_x 0
  set row 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$offset_x > [ord::microns_to_dbu 12.0]} {
      set offset_x 0
      incr row
    }
    set shift [expr {($row % 2 ? -1 : 1) * (($row + 1) / 2) * $row_dbu}]
    $inst setLocation [expr {$x + $offset_x}] [expr {$y + $shift}]
    $inst setPlacementStatus PLACED
    incr offset_x $width
  }
  puts [format "spares: group %s (%s) at %.1f %.1f um, %d cells" $name $domain \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells]]
}

# record queues and bus
for {set channel 0} {$channel < 4} {incr channel} {
  set records [cells_matching [format $spare_record_anchor $channel]]
  add_group "record$channel" $spare_general_group [centre_of $records] sample
}
foreach {name pattern} $spare_bus_anchors {
  add_group $name $spare_bus_group [centre_of [cells_matching $pattern]] fabric
}

# read data drivers, found from the port back through buffers and inverters
# The drivers of each half of the bus stand apart, two columns 150 um from
# each other on the 256x32 layout, so each half gets a group of its own.
set read_drivers [dict create 0 {} 1 {}]
foreach bterm [$block getBTerms] {
  if {![regexp [format {^%s\[([0-9]+)\]$} $spare_read_port] [$bterm getName] -> bit]} {
    continue
  }
  set half [expr {$bit >= $spare_read_width / 2}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
      dict lappend read_drivers $half [list $driver {*}[$driver getLocation]]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach half {0 1} {
  if {![llength [dict get $read_drivers $half]]} {
    error "spares: no driver found behind half $half of $spare_read_port"
  }
  add_group "read$half" $spare_read_group [centre_of [dict get $read_drivers $half]] fabric
}

# general groups
# the core is cut into tiles, and each tile gets groups in proportion to its
# cells, by largest remainder; a tile with several cuts its cells by x
set x0 [$core xMin]
set y0 [$core yMin]
set tile_x [expr {([$core xMax] - $x0) / $spare_tile_count}]
set tile_y [expr {([$core yMax] - $y0) / $spare_tile_count}]
set tiles [dict create]
foreach record $logic_cells {
  set column [expr {min($spare_tile_count - 1, ([lindex $record 1] - $x0) / $tile_x)}]
  set row [expr {min($spare_tile_count - 1, ([lindex $record 2] - $y0) / $tile_y)}]
  dict lappend tiles "$column $row" $record
}
set total [llength $logic_cells]
set shares {}
set given 0
dict for {tile records} $tiles {
  set exact [expr {double($spare_general_groups) * [llength $records] / $total}]
  set whole [expr {int($exact)}]
  lappend shares [list $tile $whole [expr {$exact - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $spare_general_groups} {incr index} {
  lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
  incr given
}
set group 0
foreach share [lsort -index 0 $shares] {
  lassign $share tile count
  if {$count == 0} {
    continue
  }
  set records [lsort -integer -index 1 [dict get $tiles $tile]]
  set slice [expr {double([llength $records]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $records [expr {int($part * $slice)}] [expr {int(($part + 1) * $slice) - 1}]]
    lassign [centre_of $members] x y
    lassign $tile column row
    set domain [flop_domain [expr {$x0 + $column * $tile_x}] [expr {$y0 + $row * $tile_y}] \
      [expr {$x0 + ($column + 1) * $tile_x}] [expr {$y0 + ($row + 1) * $tile_y}]]
    add_group "g$group" $spare_general_group [list $x $y] $domain
    incr group
  }
}

# keep the gates and ties as they are; flip-flops stay free for the tree builder
set kept_cells {}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && ![string match *sdfrb* [[$inst getMaster] getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set_dont_touch [get_cells $kept_cells]
set kept_nets {}
foreach net [$block getNets] {
  if {[regexp $spare_pattern [$net getName]]} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_nets $kept_nets]
dict for {master count} $spare_count {
  puts "spares: $count $master"
}
