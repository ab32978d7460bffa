set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
source $flow_dir/shapes.tcl

set abstract_file [setting_from_env ABSTRACT_FILE $project_root/build/handoff/chert_svo.lef]
set outline_def [setting_from_env OUTLINE_DEF $results_dir/final.def]
set context_dir [setting_from_env CONTEXT_DIR $project_root/build/abstract]
set margin [expr {5 * $die_grid}]
set pins_per_edge 4
set passing_nets 4
file mkdir $context_dir

# abstract, which must read without a warning
read_lef $tech_lef
read_lef $cell_lef
utl::teeStringBegin
read_lef $abstract_file
set lef_warnings [regexp -all -line {^\[(WARNING|ERROR)} [utl::teeStringEnd]]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$abstract_file holds no macro $design"
}

# L outline of the routed block, placed in the context
set context_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {round($margin * $context_dbu)}]
set definition [open $outline_def]
while {[gets $definition line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
    continue
  }
  if {[string match DIEAREA* $line]} {
    break
  }
}
close $definition
set outline_points {}
foreach {x y} [regexp -all -inline {\-?\d+} $line] {
  lappend outline_points [list [expr {$x * $context_dbu / $def_dbu + $offset}] [expr {$y * $context_dbu / $def_dbu + $offset}]]
}
if {[llength $outline_points] < 4} {
  error "no polygon DIEAREA in $outline_def"
}
set outline_edges [polygon_edges $outline_points]
set outline [polygon_set $outline_points]
set outline_xs [lmap point $outline_points {lindex $point 0}]
set outline_ys [lmap point $outline_points {lindex $point 1}]
set outline_box [list [tcl::mathfunc::min {*}$outline_xs] [tcl::mathfunc::min {*}$outline_ys] \
  [tcl::mathfunc::max {*}$outline_xs] [tcl::mathfunc::max {*}$outline_ys]]

# context
set context_name ${design}_context
set netlist [open $context_dir/$context_name.v w]
puts $netlist "module $context_name;\n  $design u_block ();\nendmodule"
close $netlist
read_verilog $context_dir/$context_name.v
link_design $context_name

set width [expr {[$master getWidth] / double($context_dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($context_dbu) + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]

# the context holds wires only, so antenna repair finds no row for a diode
foreach row [[ord::get_db_block] getRows] {
  odb::dbRow_destroy $row
}

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  lappend routing_layers $name
  if {[dict exists $top_tracks $name]} {
    lassign [dict get $top_tracks $name] x_offset x_pitch y_offset y_pitch
    make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  } else {
    make_tracks $name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  }
}
set chip_layer [lindex $routing_layers end]
place_inst -name u_block -location [list $margin $margin] -status FIRM

set block [ord::get_db_block]
set instance [$block findInst u_block]

# block pins by edge of the L
set edges {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set mpin [lindex [$mterm getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  set rect [move_rect [box_rect $box] $offset $offset]
  lassign [edge_opening $rect $outline_edges] gap opening side
  dict lappend edges $side [list [$mterm getName] [[$box getTechLayer] getName] $rect $opening]
}

proc on_grid {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# one top port for each chosen pin, on the die edge that the pin faces
set ports {}
set openings {}
dict for {side pins} $edges {
  lassign $side ex0 ey0 ex1 ey1
  set axis [expr {$ex0 == $ex1 ? 1 : 0}]
  set pins [lsort -real -index [list 2 $axis] $pins]
  set count [llength $pins]
  set chosen {}
  for {set index 0} {$index < min($pins_per_edge, $count)} {incr index} {
    lappend chosen [lindex $pins [expr {$index * ($count - 1) / max($pins_per_edge - 1, 1)}]]
  }
  puts [format "check-abstract: edge from (%.2f %.2f) to (%.2f %.2f) of the block, %d pins, joined %s" \
    [expr {($ex0 - $offset) / double($context_dbu)}] [expr {($ey0 - $offset) / double($context_dbu)}] \
    [expr {($ex1 - $offset) / double($context_dbu)}] [expr {($ey1 - $offset) / double($context_dbu)}] \
    $count [join [lmap pin $chosen {lindex $pin 0}] {, }]]
  foreach pin $chosen {
    lassign $pin name layer rect opening
    lassign $rect x0 y0 x1 y1
    dict lappend openings $layer $opening
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [[$master findMTerm $name] getIoType]
    [$instance findITerm $name] connect $net
    if {$axis} {
      set x [expr {2 * $ex0 < $x0 + $x1 ? 0 : $width}]
      set y [expr {($y0 + $y1) / 2.0 / $context_dbu}]
    } else {
      set x [expr {($x0 + $x1) / 2.0 / $context_dbu}]
      set y [expr {2 * $ey0 < $y0 + $y1 ? 0 : $height}]
    }
    lappend ports [list $name $layer $x $y]
  }
}

# nets that pass the block from edge to edge of the die
for {set index 0} {$index < $passing_nets} {incr index} {
  set fraction [expr {($index + 0.5) / $passing_nets}]
  set y [on_grid [expr {$margin + $fraction * ($height - 2 * $margin)}] $track_pitch_y]
  set x [on_grid [expr {$margin + $fraction * ($width - 2 * $margin)}] $track_pitch_x]
  foreach {name layer first second} [list \
      pass_west_east_$index $pin_layer_vertical_edge [list west 0 $y] [list east $width $y] \
      pass_south_north_$index $pin_layer_horizontal_edge [list south $x 0] [list north $x $height]] {
    set net [odb::dbNet_create $block $name]
    foreach end [list $first $second] direction {INPUT OUTPUT} {
      lassign $end side end_x end_y
      set bterm [odb::dbBTerm_create $net ${name}_$side]
      $bterm setIoType $direction
      lappend ports [list ${name}_$side $layer $end_x $end_y]
    }
  }
}
foreach port $ports {
  lassign $port name layer x y
  set size [expr {$x == 0 || $x == $width ? [list 1.0 0.2] : [list 0.2 1.0]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
puts "check-abstract: context [format %.2f $width] x [format %.2f $height] um, block at ($margin, $margin), [expr {[llength $ports] - 4 * $passing_nets}] block pins joined, [expr {2 * $passing_nets}] nets passing"

# route
set_routing_layers -signal [lindex $routing_layers 0]-$chip_layer
set drc_report $context_dir/drc.rpt
file delete $drc_report
utl::teeStringBegin
global_route
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer $chip_layer
set route_messages [utl::teeStringEnd]
if {![regexp {detailed_route: wall} $route_messages]} {
  error "the router's messages were not captured"
}
set antenna_report "no antenna count in the router's log"
if {[regexp {GRT-0012\] Found (\d+) antenna} $route_messages -> antenna_nets]} {
  set antenna_report "the router found antenna violations on $antenna_nets nets"
}
write_def $context_dir/$context_name.def

# wire and vias inside the L below the chip layer
# the only way into the L is the opening from each joined pin to its edge
set forbidden {}
foreach layer [lrange $routing_layers 0 end-1] {
  set region $outline
  if {[dict exists $openings $layer]} {
    set region [odb::subtractSet $region [set_from_rects [dict get $openings $layer]]]
  }
  dict set forbidden $layer [set_rects $region]
}
set shape_count 0
set over_count 0
set intrusions {}
set unrouted {}
foreach net [$block getNets] {
  set shapes [wire_shapes $net]
  incr shape_count [llength $shapes]
  foreach shape $shapes {
    lassign $shape layer rect
    if {![overlap $rect $outline_box]} {
      continue
    }
    if {$layer eq $chip_layer} {
      incr over_count
      continue
    }
    foreach region [dict get $forbidden $layer] {
      if {[overlap $rect $region]} {
        lassign [move_rect $rect -$offset -$offset] x0 y0 x1 y1
        lappend intrusions [list [expr {max($x1 - $x0, $y1 - $y0)}] [format "%s on %s from (%.2f %.2f) to (%.2f %.2f) in block coordinates" \
          [$net getName] $layer [expr {$x0 / double($context_dbu)}] [expr {$y0 / double($context_dbu)}] \
          [expr {$x1 / double($context_dbu)}] [expr {$y1 / double($context_dbu)}]]]
        break
      }
    }
  }

  # every term touched by the net's own wire on the term's layer
  set terms {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terms [list [$bterm getName] [[$box getTechLayer] getName] [box_rect $box]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    lappend terms [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$box getTechLayer] getName] [move_rect [box_rect $box] $offset $offset]]
  }
  foreach term $terms {
    lassign $term term_name term_layer term_rect
    set touched 0
    foreach shape $shapes {
      lassign $shape layer rect
      if {$layer eq $term_layer && [overlap $rect $term_rect]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend unrouted "[$net getName] at $term_name"
    }
  }
}

# the report leaves out violations against blockages, which the log counts
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set uncounted 0
regexp {DRT-9916\] (\d+) violation} $route_messages -> uncounted

puts "check-abstract: abstract read back with $lef_warnings warnings"
puts "check-abstract: [llength [$block getNets]] nets, $shape_count wire and via shapes, $over_count of them on $chip_layer over the L"
puts "check-abstract: [llength $intrusions] shapes inside the L below $chip_layer[expr {[llength $intrusions] ? ", the longest:" : ""}]"
foreach intrusion [lrange [lsort -integer -decreasing -index 0 $intrusions] 0 9] {
  puts "check-abstract:   [lindex $intrusion 1]"
}
puts "check-abstract: $violations router violations in the report, $uncounted more against cells and blockages"
puts "check-abstract: [llength $unrouted] pins not reached by their net"
foreach term [lrange $unrouted 0 9] {
  puts "check-abstract:   $term"
}
puts "check-abstract: $antenna_report (reported, not checked)"
if {$lef_warnings > 0 || [llength $intrusions] > 0 || $violations + $uncounted > 0 || [llength $unrouted] > 0} {
  puts "check-abstract: FAIL"
  exit 1
}
puts "check-abstract: PASS"
