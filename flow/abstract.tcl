source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] shapes.tcl]

set abstract_file [setting_from_env ABSTRACT_FILE $project_root/build/handoff/chert_svo.lef]

read_db $results_dir/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

# L outline
set outline_points [[$block getDieAreaPolygon] getPoints]
set outline_edges [polygon_edges $outline_points]
set outline [polygon_set $outline_points]
set die [box_rect [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set notch_rects [set_rects [odb::subtractSet [odb::newSetFromRect {*}$die] $outline]]
puts "abstract: outline of [llength $outline_points] corners, [format %.0f [set_area $outline $dbu]] um2, notch of [llength $notch_rects] rectangles"

# layers
# every routing layer from the lowest to the highest that holds a shape of
# the block: its routing range, the grid and the pins and obstructions of
# its cells and macros
set levels [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
      } else {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    lappend levels [[$box getTechLayer] getRoutingLevel]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
}
set levels [lsearch -all -inline -not -exact $levels 0]
set lowest [tcl::mathfunc::min {*}$levels]
set highest [tcl::mathfunc::max {*}$levels]
set obstructed_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend obstructed_layers [$layer getName]
  }
}
set free_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed_layers} {
    lappend free_layers [$layer getName]
  }
}
puts "abstract: obstructed over the L: $obstructed_layers; free: $free_layers"

# pins and their openings
# a signal pin keeps a path as wide as itself to the nearest edge of the L,
# and a supply pin only its own shape. The obstruction stands off each
# opening by the spacing of a wide shape along the opening, so the abstract
# is legal as it stands.
set inset_limit [expr {round($notch_pin_inset * $dbu)}]
set pins {}
set openings {}
set strips {}
set largest_gap 0
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [box_rect $box]
      lappend shapes [list [$layer getName] $rect]
      set opening $rect
      if {!$supply} {
        lassign [edge_opening $rect $outline_edges] gap opening
        if {$gap eq "" || $gap > $inset_limit} {
          error "pin $name stands off the edge of the L"
        }
        set largest_gap [expr {max($largest_gap, $gap)}]
      }
      lassign $opening ox0 oy0 ox1 oy1
      set run [expr {max($ox1 - $ox0, $oy1 - $oy0)}]
      set spacing [expr {max([$layer getSpacing], [$layer findV55Spacing [expr {$die_x1 - $die_x0}] $run])}]
      lappend openings [list [$layer getName] [grow_rect $opening $spacing]]
      if {$opening ne $rect} {
        lappend strips [list [$layer getName] [grow_rect $opening $spacing] [$bterm getNet]]
      }
    }
  }
  lappend pins [list $name $bterm $supply $shapes]
  incr supply_shapes [expr {$supply * [llength $shapes]}]
}
puts "abstract: [llength $pins] pins, supply pins of $supply_shapes shapes, [llength $strips] signal pins opened to the edge across a gap of at most [microns $largest_gap] um"

# nothing of the block in the notch or beside an opening
# regions are {layer rect net}, and a layer or net of * takes every one
set regions {}
foreach rect $notch_rects {
  lappend regions [list * $rect *]
}
foreach strip $strips {
  lassign $strip layer rect net
  lappend regions [list $layer $rect $net]
}
set region_box [lindex $regions 0 1]
foreach region $regions {
  lassign [lindex $region 1] x0 y0 x1 y1
  lassign $region_box bx0 by0 bx1 by1
  set region_box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
}
set intruders {}
foreach inst [$block getInsts] {
  set rect [box_rect [$inst getBBox]]
  if {![overlap $rect $region_box]} {
    continue
  }
  foreach region $regions {
    if {[overlap $rect [lindex $region 1]]} {
      lappend intruders "instance [$inst getName]"
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  set candidates {}
  if {$wire ne "NULL" && [overlap [set rect [box_rect [$wire getBBox]]] $region_box]} {
    foreach region $regions {
      if {[lindex $region 2] ne $net && [overlap $rect [lindex $region 1]]} {
        lappend candidates $region
      }
    }
  }
  if {[llength $candidates] > 0} {
    foreach shape [wire_shapes $net] {
      lassign $shape layer rect
      foreach region $candidates {
        if {[lindex $region 0] in [list * $layer] && [overlap $rect [lindex $region 1]]} {
          lappend intruders "$layer wire of [$net getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [box_rect $box]
      if {![overlap $rect $region_box]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list * [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list * [[$box getTechLayer] getName]]
      }
      foreach region $regions {
        if {[lindex $region 0] in $layers && [overlap $rect [lindex $region 1]]} {
          lappend intruders "special wire of [$net getName] at [microns [lindex $rect 0]] [microns [lindex $rect 1]]"
        }
      }
    }
  }
}
if {[llength $intruders] > 0} {
  puts "abstract: [llength $intruders] shapes of the block in the notch or beside an opening:"
  puts [join [lrange [lsort -unique $intruders] 0 19] \n]
  error "the notch and the pin openings must be free of the block's shapes"
}
puts "abstract: notch and pin openings are free of the block's shapes"

# obstructions
set obstructions {}
foreach layer $obstructed_layers {
  set shapes $outline
  foreach opening $openings {
    lassign $opening opening_layer rect
    if {$opening_layer eq $layer} {
      set shapes [odb::subtractSet $shapes [odb::newSetFromRect {*}$rect]]
    }
  }
  dict set obstructions $layer [set_rects $shapes]
}

# antenna figures
# gate area of every cell input on the pin's net, diffusion area of every
# driver and diode on it, and the metal of the net's own wire on each layer
set antenna {}
set unloaded {}
foreach pin $pins {
  lassign $pin name bterm supply shapes
  set net [$bterm getNet]
  if {$supply || $net eq "NULL"} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] in {INPUT INOUT} && [$mterm hasDefaultAntennaModel]} {
      set largest 0.0
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set largest [expr {max($largest, [lindex $entry 0])}]
      }
      set gate [expr {$gate + $largest}]
    }
    set largest 0.0
    foreach entry [$mterm getDiffArea] {
      set largest [expr {max($largest, [lindex $entry 0])}]
    }
    set diffusion [expr {$diffusion + $largest}]
  }
  set metal {}
  foreach shape [concat $shapes [wire_shapes $net]] {
    lassign $shape layer rect
    dict lappend metal $layer $rect
  }
  set metal_areas {}
  foreach layer [dict keys $metal] {
    dict set metal_areas $layer [set_area [set_from_rects [dict get $metal $layer]] $dbu]
  }
  if {$gate == 0.0 && $diffusion == 0.0} {
    lappend unloaded $name
  }
  dict set antenna $name [list $gate $diffusion $metal_areas]
}
set gate_pins 0
set diffusion_pins 0
dict for {name figures} $antenna {
  lassign $figures gate diffusion
  incr gate_pins [expr {$gate > 0}]
  incr diffusion_pins [expr {$diffusion > 0}]
}
puts "abstract: antenna figures of [dict size $antenna] signal pins: gate area on $gate_pins, diffusion area on $diffusion_pins, metal area on all"
if {[llength $unloaded] > 0} {
  puts "abstract: no cell on the net of [llength $unloaded] pins: [join $unloaded { }]"
}

# LEF
set lef [list "# written by flow/abstract.tcl from the routed block" \
  "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
  "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
  "MACRO [$block getName]" "  CLASS BLOCK ;" "  FOREIGN [$block getName] 0 0 ;" "  ORIGIN 0 0 ;" \
  "  SIZE [microns [expr {$die_x1 - $die_x0}]] BY [microns [expr {$die_y1 - $die_y0}]] ;"]

proc rect_text {rect} {
  lassign $rect x0 y0 x1 y1
  return "RECT [microns [expr {$x0 - $::die_x0}]] [microns [expr {$y0 - $::die_y0}]] [microns [expr {$x1 - $::die_x0}]] [microns [expr {$y1 - $::die_y0}]] ;"
}

foreach pin [lsort -index 0 $pins] {
  lassign $pin name bterm supply shapes
  lappend lef "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;"
  if {[dict exists $antenna $name]} {
    lassign [dict get $antenna $name] gate diffusion metal_areas
    set pin_layer [lindex $shapes 0 0]
    foreach layer $obstructed_layers {
      if {[dict exists $metal_areas $layer]} {
        lappend lef "    ANTENNAPARTIALMETALAREA [format %.4f [dict get $metal_areas $layer]] LAYER $layer ;"
      }
    }
    if {$diffusion > 0} {
      lappend lef "    ANTENNADIFFAREA [format %.4f $diffusion] LAYER $pin_layer ;"
    }
    if {$gate > 0} {
      lappend lef "    ANTENNAMODEL OXIDE1 ;" "    ANTENNAGATEAREA [format %.4f $gate] LAYER $pin_layer ;"
    }
  }
  lappend lef "    PORT"
  set previous ""
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer rect
    if {$layer ne $previous} {
      lappend lef "      LAYER $layer ;"
      set previous $layer
    }
    lappend lef "        [rect_text $rect]"
  }
  lappend lef "    END" "  END $name"
}

lappend lef "  OBS" "    LAYER OVERLAP ;"
set polygon "      POLYGON"
foreach point $outline_points {
  lassign $point x y
  append polygon " [microns [expr {$x - $die_x0}]] [microns [expr {$y - $die_y0}]]"
}
lappend lef "$polygon ;"
dict for {layer rects} $obstructions {
  lappend lef "    LAYER $layer ;"
  foreach rect $rects {
    lappend lef "      [rect_text $rect]"
  }
  puts "abstract: $layer obstruction in [llength $rects] rectangles"
}
lappend lef "  END" "END [$block getName]" "" "END LIBRARY"

file mkdir [file dirname $abstract_file]
set channel [open $abstract_file w]
puts $channel [join $lef \n]
close $channel
puts "abstract: wrote $abstract_file"
