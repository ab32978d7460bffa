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
# in g_channel[2].u_channel or u_chan2. Accumulator macros A and B are told
# apart by a trailing _a or _b in the path (u_sram_a, macro_b), or else taken
# in name order.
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
  } else {
    lappend accumulators($channel) $inst
  }
}
foreach channel {0 1 2 3} {
  if {![info exists history($channel)] || [llength $history($channel)] != 1
      || ![info exists accumulators($channel)] || [llength $accumulators($channel)] != 2} {
    error "channel $channel needs one $history_master and two $accumulator_master"
  }
  set accumulators($channel) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    $accumulators($channel)]
  lassign $accumulators($channel) accumulator_a($channel) accumulator_b($channel)
  foreach inst $accumulators($channel) {
    if {[regexp {_([ab])(?:[./\\\]]|$)} [$inst getName] -> side]} {
      set accumulator_${side}($channel) $inst
    }
  }
  if {$accumulator_a($channel) eq $accumulator_b($channel)} {
    error "channel $channel: both accumulator macros read as the same azimuth"
  }
}
if {[lsort [array names history]] ne {0 1 2 3} || [lsort [array names accumulators]] ne {0 1 2 3}} {
  error "macro groups found for channels [lsort [array names history]], expected 0 to 3"
}

# group geometry
lassign [master_size $history_master] history_width history_height
lassign [master_size $accumulator_master] accumulator_width accumulator_height
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set accumulator_offset [snap [expr {$history_height + $macro_channel_height}] 0 $row_height up]
set pair_offset [snap [expr {$accumulator_width + $macro_pair_gap}] 0 $site_width up]
set group_width [expr {$pair_offset + $accumulator_width}]
set group_height [expr {$accumulator_offset + $accumulator_height}]

# channels 1 and 0 stand on the west edge from the north corner down, and
# channels 3 and 2 on the east edge from the south corner up. The groups of a
# pair meet back to back, and every logic channel opens toward the notch side.
set west_x $core_x0
set east_x [snap [expr {$core_x1 - $group_width}] $core_x0 $site_width down]
set group_origin(1) [list $west_x [snap [expr {$core_y1 - $group_height}] $core_y0 $row_height down]]
set group_origin(0) [list $west_x [snap [expr {[lindex $group_origin(1) 1] - $macro_stack_gap - $group_height}] $core_y0 $row_height down]]
set group_origin(3) [list $east_x $core_y0]
set group_origin(2) [list $east_x [snap [expr {$core_y0 + $group_height + $macro_stack_gap}] $core_y0 $row_height up]]
set group_side(0) west
set group_side(1) west
set group_side(2) east
set group_side(3) east

# fit in the arms
set half [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
if {$west_x + $group_width > $half - $core_margin_x} {
  error "north-west macro groups reach into the notch"
}
if {[lindex $group_origin(2) 1] + $group_height > $half - $core_margin_y} {
  error "south-east macro groups reach into the notch"
}
if {[lindex $group_origin(0) 1] < $core_y0} {
  error "north-west macro groups do not fit the west edge"
}

# placement
foreach channel {0 1 2 3} {
  lassign $group_origin($channel) x y
  set history_inst $history($channel)
  if {$group_side($channel) eq "west"} {
    set history_x $x
  } else {
    set history_x [snap [expr {$x + $group_width - $history_width}] $x $site_width down]
  }
  place_macro -macro_name [$history_inst getName] -location [list $history_x $y] -orientation MX -exact
  place_macro -macro_name [$accumulator_a($channel) getName] -location [list $x [expr {$y + $accumulator_offset}]] -orientation R0 -exact
  place_macro -macro_name [$accumulator_b($channel) getName] -location [list [expr {$x + $pair_offset}] [expr {$y + $accumulator_offset}]] -orientation R0 -exact
  foreach inst [list $history_inst $accumulator_a($channel) $accumulator_b($channel)] {
    set box [$inst getBBox]
    puts [format "macros: channel %d %s %s at %.2f %.2f" $channel [$inst getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }

  # logic channel and its mouth
  set channel_y0 [expr {$y + $history_height + $macro_halo}]
  set channel_y1 [expr {$y + $accumulator_offset - $macro_halo}]
  if {$group_side($channel) eq "west"} {
    set channel_x0 $x
    set channel_x1 [expr {$x + $group_width + $macro_mouth_depth}]
  } else {
    set channel_x0 [expr {$x - $macro_mouth_depth}]
    set channel_x1 [expr {$x + $group_width}]
  }
  create_blockage -region [list $channel_x0 $channel_y0 $channel_x1 $channel_y1] -max_density $macro_channel_density
}

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results_dir/3_macros.odb
write_def $results_dir/3_macros.def
