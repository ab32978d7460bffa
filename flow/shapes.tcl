proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc move_rect {rect dx dy} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc grow_rect {rect margin} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc set_from_rects {rects} {
  set result [odb::newSetFromRect {*}[lindex $rects 0]]
  foreach rect [lrange $rects 1 end] {
    set result [odb::orSet $result [odb::newSetFromRect {*}$rect]]
  }
  return $result
}

proc set_rects {shapes} {
  set rects {}
  foreach rect [odb::getRectangles $shapes] {
    if {[$rect dx] > 0 && [$rect dy] > 0} {
      lappend rects [box_rect $rect]
    }
  }
  return $rects
}

# area in um2 at dbu units per micron
proc set_area {shapes dbu} {
  set area 0.0
  foreach rect [set_rects $shapes] {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  return $area
}

# the region inside a rectilinear polygon, as the exclusive or of the slabs
# below its horizontal edges
proc polygon_set {points} {
  set bottom [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set region [odb::newSetFromRect 0 0 0 0]
  foreach edge [polygon_edges $points] {
    lassign $edge x0 y0 x1 y1
    if {$y0 != $y1 || $x0 == $x1} {
      continue
    }
    set slab [odb::newSetFromRect [expr {min($x0, $x1)}] $bottom [expr {max($x0, $x1)}] $y0]
    set region [odb::orSet [odb::subtractSet $region $slab] [odb::subtractSet $slab $region]]
  }
  return $region
}

proc polygon_edges {points} {
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lappend edges [concat $start $end]
  }
  return $edges
}

# the rectangle from a pin shape to the nearest outline edge that it faces,
# and the gap between them
proc edge_opening {rect edges} {
  lassign $rect x0 y0 x1 y1
  set gap ""
  set opening $rect
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
      set distance [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
      set reach [expr {$ex0 <= $x0 ? [list $ex0 $y0 $x1 $y1] : [list $x0 $y0 $ex0 $y1]}]
    } elseif {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
      set distance [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
      set reach [expr {$ey0 <= $y0 ? [list $x0 $ey0 $x1 $y1] : [list $x0 $y0 $x1 $ey0]}]
    } else {
      continue
    }
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set opening $reach
      set side $edge
    }
  }
  if {$gap eq ""} {
    return {}
  }
  return [list $gap $opening $side]
}

# every metal shape of a net's routed wire, vias by their pads, as {layer rect}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend shapes [list [[$shape getTechLayer] getName] [box_rect [$shape getBox]]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getName] [move_rect [box_rect $box] $x $y]]
      }
    }
  }
  return $shapes
}
