source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/5_pdn.odb
foreach lib [concat $cell_slow_libs $macro_slow_libs] {
  read_liberty $lib
}

# timing setup
read_sdc $sdc_file
set sdc [open $sdc_file]
set sdc_text [read $sdc]
close $sdc
if {![regexp -line {^\s*set_timing_derate} $sdc_text]} {
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads

# target density
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set density [expr {$cell_area / $row_area + $place_density_margin}]
puts [format "place: cells take %.1f%% of the rows, target density %.2f" \
  [expr {100.0 * $cell_area / $row_area}] $density]

# read crossing guides
# The sample side of the read crossing and the multiplexer in front of its
# answer register stand on the diagonal of the south-west quadrant, where
# the history macros of both arms are equally far, so the channel select
# stays beside the multiplexer. Each channel's history read data registers are held at
# their macro's pins, so that the first guide cannot pull them away.
proc guide {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "place: guide %s, %d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] {*}$box]
}

set crossing {}
set answer {}
set history_registers {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $crossing_register_pattern $name]} {
    lappend crossing $inst
    if {[regexp $crossing_answer_pattern $name]} {
      lappend answer $inst
    }
  } elseif {[regexp $history_read_pattern $name -> channel]} {
    dict lappend history_registers $channel $inst
  }
}

# the answer's multiplexer: the logic in front of the answer registers, back
# to the registers that feed it
set seen [dict create]
set pending $answer
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    # a register's data input only, and no net as wide as the scan enable
    if {($sequential && [[$iterm getMTerm] getName] ne "D") || [llength [$net getITerms]] > $crossing_fanout_limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$source getName]]} {
      continue
    }
    dict set seen [$source getName] 1
    lappend crossing $source
    lappend pending $source
  }
}

set low [expr {$crossing_guide_centre - $crossing_guide_size / 2.0}]
set high [expr {$crossing_guide_centre + $crossing_guide_size / 2.0}]
guide read_crossing [list $low $low $high $high] $crossing

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $history_master} {
    continue
  }
  regexp -nocase {chan[a-z_]*\\?\[?([0-9]+)} [$inst getName] -> channel
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  # R0 has its pins on the lower edge, MX on the upper
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
    set y0 [expr {$y1 - $history_guide_depth}]
  } else {
    set y0 [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
    set y1 [expr {$y0 + $history_guide_depth}]
  }
  guide history_read_$channel [list $x0 $y0 $x1 $y1] [dict get $history_registers $channel]
}

# placement
global_placement -timing_driven -density $density

# the legalizer treats a partial blockage as a hard one and would empty the
# macro logic channels, so the channel limits end with global placement.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] spares.tcl]

# the functional SDC holds scan_en at 0 by case analysis, and its net still
# needs a buffer tree for shift.
estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts [format "place: setup %s WNS %.3f ns TNS %.3f ns" $name $worst $total]
}
report_wns
report_tns
report_checks -path_delay max -group_path_count 1

write_db $results_dir/6_place.odb
write_def $results_dir/6_place.def
