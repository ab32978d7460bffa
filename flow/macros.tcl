source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# macros by channel
# the channel index is the first number after "chan" in the instance path, as
# in g_channel[2].u_channel. The two accumulator banks are told apart by
# u_bank0 (even offsets) and u_bank1 (odd offsets) in the path.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $history_master && $master ne $accumulator_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp -nocase {chan[a-z_]*\\?\[?([0-9]+)} $name -> channel]} {
    error "no channel index in $name"
  }
  if {$master eq $history_master} {
    lappend history($channel) $inst
  } elseif {[regexp {u_bank([01])} $name -> bank]} {
    lappend bank${bank}($channel) $inst
  } else {
    error "no bank index in $name"
  }
}
foreach channel {0 1 2 3} {
  foreach list {history bank0 bank1} {
    if {![info exists ${list}($channel)] || [llength [set ${list}($channel)]] != 1} {
      error "channel $channel needs one $history_master and one $accumulator_master in each bank"
    }
  }
}
if {[lsort [array names history]] ne {0 1 2 3} || [lsort [array names bank0]] ne {0 1 2 3}} {
  error "macro groups found for channels [lsort [array names history]], expected 0 to 3"
}

# column geometry
lassign [master_size $history_master] history_width history_height
lassign [master_size $accumulator_master] bank_width bank_height
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set half [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]

# Each arm holds one column against its outer edge. Listed from the outer
# corner inward, each entry is a macro with its orientation in the NW arm
# or the space before the next macro. The SE column is the mirror image,
# with every orientation flipped, channel 3 for 1 and channel 2 for 0.
set column {
  1 bank1 R0 acc
  1 bank0 MX gap
  1 history R0 hist
  0 history MX gap
  0 bank0 R0 acc
  0 bank1 MX end
}
set space(acc) $acc_channel_height
set space(hist) $history_channel_height
set space(gap) $macro_stack_gap
set space(end) 0.0
set flipped {R0 MX MX R0}

proc column_width {role} {
  global history_width bank_width
  return [expr {$role eq "history" ? $history_width : $bank_width}]
}

# NW column from the north edge down, SE column from the south edge up
set top $core_y1
set bottom $core_y0
foreach {channel role orient after} $column {
  set height [expr {$role eq "history" ? $history_height : $bank_height}]
  set width [column_width $role]

  set y [snap [expr {$top - $height}] $core_y0 $row_height down]
  set x $core_x0
  place_macro -macro_name [[set ${role}($channel)] getName] -location [list $x $y] -orientation $orient -exact
  set box($channel,$role) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set top [expr {$y - $space($after)}]

  set se_channel [expr {$channel + 2}]
  set se_x [snap [expr {$core_x1 - $width}] $core_x0 $site_width down]
  set se_y [snap $bottom $core_y0 $row_height up]
  place_macro -macro_name [[set ${role}($se_channel)] getName] -location [list $se_x $se_y] \
    -orientation [string map $flipped $orient] -exact
  set box($se_channel,$role) [list $se_x $se_y [expr {$se_x + $width}] [expr {$se_y + $height}]]
  set bottom [expr {$se_y + $height + $space($after)}]
}
if {$top < $half - $core_margin_y} {
  error "north-west macro column reaches into the south-west quadrant"
}
if {$bottom > $half - $core_margin_y} {
  error "south-east macro column reaches into the notch"
}
foreach channel {0 1 2 3} {
  foreach role {bank1 bank0 history} {
    set inst [set ${role}($channel)]
    set inst_box [$inst getBBox]
    puts [format "macros: channel %d %s %s %s at %.2f %.2f" $channel $role [$inst getName] \
      [$inst getOrient] [ord::dbu_to_microns [$inst_box xMin]] [ord::dbu_to_microns [$inst_box yMin]]]
  }
}

# logic channels and their mouths, held to a share of the area
proc channel_blockage {x0 y0 x1 y1 side} {
  global macro_halo macro_mouth_depth macro_channel_density
  set y0 [expr {$y0 + $macro_halo}]
  set y1 [expr {$y1 - $macro_halo}]
  if {$side eq "east"} {
    set x1 [expr {$x1 + $macro_mouth_depth}]
  } else {
    set x0 [expr {$x0 - $macro_mouth_depth}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $macro_channel_density
  puts [format "macros: logic channel %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}
foreach channel {1 0} {
  lassign [lsort -real -index 1 [list $box($channel,bank0) $box($channel,bank1)]] lower upper
  channel_blockage $core_x0 [lindex $lower 3] [lindex $lower 2] [lindex $upper 1] east
}
lassign $box(0,history) - - hist_x1 hist_y1
lassign $box(1,history) - hist_y0
channel_blockage $core_x0 $hist_y1 $hist_x1 $hist_y0 east
foreach channel {3 2} {
  lassign [lsort -real -index 1 [list $box($channel,bank0) $box($channel,bank1)]] lower upper
  channel_blockage [lindex $lower 0] [lindex $lower 3] $core_x1 [lindex $upper 1] west
}
lassign $box(3,history) hist_x0 - - hist_y1
lassign $box(2,history) - hist_y0
channel_blockage $hist_x0 $hist_y1 $core_x1 $hist_y0 west

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results_dir/3_macros.odb
write_def $results_dir/3_macros.def
