source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_slow_libs $macro_slow_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# cell area after scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$die_side eq ""} {
  set die_side [die_side_for_area $cell_area $macro_area]
}
set half [expr {$die_side / 2.0}]
set core_area [expr {($die_side - 2 * $core_margin_x) * ($die_side - 2 * $core_margin_y) - $half * $half}]
set outline_area [expr {0.75 * $die_side * $die_side}]
puts [format "floorplan: cells %.0f um2 after scan, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: side %.2f um, L outline %.0f um2, L core %.0f um2, utilization %.1f%%" \
  $die_side $outline_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$outline_area > $outline_limit_um2} {
  error "L outline of $outline_area um2 exceeds $outline_limit_um2 um2"
}

# L outline
set die_polygon [list 0 0 $die_side 0 $die_side $half $half $half $half $die_side 0 $die_side]
set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$die_side - $core_margin_x}]
set y1 [expr {$die_side - $core_margin_y}]
set xn [expr {$half - $core_margin_x}]
set yn [expr {$half - $core_margin_y}]
set core_polygon [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
dict for {layer grid} $top_tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# notch keep-out
create_blockage -region [list $half $half $die_side $die_side]
set notch_corner [expr {$half + $notch_clearance}]
foreach layer $notch_layers {
  create_obstruction -region [list $notch_corner $notch_corner $die_side $die_side] -layer $layer
}

file mkdir $results_dir
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
