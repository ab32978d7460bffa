source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/3_macros.odb

set block [ord::get_db_block]
set die_side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set half [expr {$die_side / 2.0}]

proc expand_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus msb lsb]} {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      foreach name $names {
        if {[string match $pattern $name]} {
          lappend ports $name
        }
      }
    }
  }
  return $ports
}

proc on_grid {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# sample pins on the notch edges
# channel c takes smp_data[8c+7:8c] and smp_valid[c]. Each channel's pins are
# centred on one half of its notch edge, and the channel whose macro group is
# nearer the die centre takes the half at the inner corner.
set pin_length 1.0
set notch_west_ports [expand_ports $pins_notch_west]
set notch_south_ports [expand_ports $pins_notch_south]
foreach {edge channels} {west {0 1} south {2 3}} {
  foreach channel $channels {
    set ports {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend ports "smp_data\[[expr {8 * $channel + $bit}]\]"
    }
    lappend ports "smp_valid\[$channel\]"
    foreach port $ports {
      if {[lsearch -exact [set notch_${edge}_ports] $port] < 0} {
        error "$port is not listed for the notch $edge edge"
      }
    }
    set centre [expr {$half + $half * ([lsearch $channels $channel] * 0.5 + 0.25)}]
    set start [expr {$centre - $pin_pitch * ([llength $ports] - 1) / 2.0}]
    foreach port $ports {
      if {$edge eq "west"} {
        set y [on_grid $start $track_pitch_y]
        place_pin -pin_name $port -layer $pin_layer_vertical_edge \
          -location [list [expr {$half - $notch_pin_inset - $pin_length / 2.0}] $y] -pin_size [list $pin_length 0.2]
      } else {
        set x [on_grid $start $track_pitch_x]
        place_pin -pin_name $port -layer $pin_layer_horizontal_edge \
          -location [list $x [expr {$half - $notch_pin_inset - $pin_length / 2.0}]] -pin_size [list 0.2 $pin_length]
      }
      set start [expr {$start + $pin_pitch}]
    }
  }
}

# sample clock at the inner corner
set clock_y [on_grid [expr {$half + $pin_corner_clearance}] $track_pitch_y]
place_pin -pin_name $sample_clock_port -layer $pin_layer_vertical_edge \
  -location [list [expr {$half - $notch_pin_inset - $pin_length / 2.0}] $clock_y] -pin_size [list $pin_length 0.2]

# west and south pins
# scan pins stay west of the south-east macro groups and their channel mouths.
set south_east_macro_x $die_side
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [$box xMin]] > $half} {
    set south_east_macro_x [expr {min($south_east_macro_x, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set scan_x1 [expr {$south_east_macro_x - $macro_mouth_depth}]
set_io_pin_constraint -pin_names [expand_ports $pins_west] \
  -region "left:$pin_corner_clearance-[expr {$half - $pin_corner_clearance}]"
set_io_pin_constraint -pin_names [expand_ports $pins_south] \
  -region "bottom:$pin_corner_clearance-$scan_x1"
place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge \
  -corner_avoidance $pin_corner_clearance -min_distance 2 -min_distance_in_tracks

write_db $results_dir/4_pins.odb
write_def $results_dir/4_pins.def
