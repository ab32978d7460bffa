set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

set design_file [setting_from_env CLOCK_DESIGN $results_dir/final.odb]
set report_file [setting_from_env CLOCK_REPORT $results_dir/clock_report.txt]
set spef_slow [setting_from_env SPEF_SLOW ""]
set spef_typ [setting_from_env SPEF_TYP ""]
set spef_fast [setting_from_env SPEF_FAST ""]
set clocks {smp_clk fab_clk}
set scenes {slow typ fast}

# ports with a budget, whose registers the chip top times against
set port_inputs {smp_data[*] smp_valid[*] rec_ready ahb_*}
set port_outputs {rec_data[*] rec_valid ahb_*}

# design
# the typical libraries lie beside the slow ones, named alike
define_corners {*}$scenes
foreach lib [concat $cell_slow_libs $macro_slow_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner typ [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
foreach lib [concat $cell_fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
if {[file extension $design_file] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# the tree itself is reported, so the derates of the constraints are taken off
unset_timing_derate

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_slow ne "" || $spef_typ ne "" || $spef_fast ne ""} {
  foreach {scene spef} [list slow $spef_slow typ $spef_typ fast $spef_fast] {
    if {![file readable $spef]} {
      error "clock report: no SPEF for the $scene corner ($spef)"
    }
    read_spef -corner $scene $spef
  }
  set parasitics "SPEF $spef_slow, $spef_typ and $spef_fast"
} elseif {$routed} {
  set_extraction_rules_file $extraction_rules
  extract_parasitics -for_timing
  set parasitics "extracted from the routed wires"
} else {
  # as the clock tree stage does, estimates follow the extraction rules
  set_extraction_rules_file $extraction_rules
  estimate_parasitics -placement
  set parasitics "estimated from the placement with the extraction rules, no routing in the design"
}

# tree structure
# each clock is followed from its port through buffers, inverters and clock
# gates, counting the buffers and the depth at which each register sits
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc walk_tree {port} {
  global clock_gate_master
  set block [ord::get_db_block]
  set buffers 0
  set gates 0
  set macros 0
  set others 0
  set depths {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock]} {
        incr macros
      } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master_name]} {
        incr buffers
        lappend queue [list [output_net $inst] [expr {$depth + 1}]]
      } elseif {$master_name eq $clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        lappend queue [list [output_net $inst] $depth]
      } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend depths $depth
      } else {
        incr others
      }
    }
  }
  return [list $buffers $gates $macros $others $depths]
}

# arrivals
# the late arrival of the rising clock edge at each pin, in one scene
proc pin_arrivals {pins clock scene} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> arrival] && [string is double -strict $arrival]} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    } else {
      lappend arrivals [list [get_full_name $pin] ""]
    }
  }
  return $arrivals
}

proc is_macro_pin {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# registers that a budgeted input reaches or that reach a budgeted output
proc port_register_names {} {
  global port_inputs port_outputs
  set names {}
  set reached [concat \
    [get_fanout -from [get_ports $port_inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $port_outputs] -startpoints_only -flat]]
  foreach pin $reached {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set names [get_full_name $inst] 1
    }
  }
  return $names
}

proc summary {values} {
  set sorted [lsort -real -index 1 $values]
  set total 0.0
  foreach entry $values {
    set total [expr {$total + [lindex $entry 1]}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

set failures {}
set lines {}
lappend lines "clock tree report of $design_file"
lappend lines "parasitics: $parasitics"
lappend lines "propagated clocks without derates, late rising arrival at the clock pins, ns"
lappend lines ""
lappend lines [format "%-8s %-5s %9s %8s %6s %6s %8s %8s %8s %8s" \
  clock scene registers buffers depth gates min mean max skew]

set clocked {}
set port_registers [port_register_names]
set port_lines {}
foreach clock $clocks {
  lassign [walk_tree $clock] buffers gates macros others depths
  if {$buffers == 0} {
    lappend failures "$clock has no tree: no buffer between its port and its [llength $depths] registers"
  }
  set unbuffered [llength [lsearch -all -exact $depths 0]]
  if {$buffers > 0 && $unbuffered > 0} {
    lappend failures "$clock reaches $unbuffered registers with no tree buffer in between"
  }
  if {[llength $depths] == 0} {
    lappend failures "$clock reaches no registers"
    continue
  }
  set depth_range "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"

  set register_pins {}
  set macro_pins {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins -edge_triggered]] {
    if {[is_macro_pin $pin]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
      dict set clocked [get_full_name $pin] $clock
    }
  }

  foreach scene $scenes {
    set values {}
    set missing 0
    foreach entry [pin_arrivals $register_pins $clock $scene] {
      lassign $entry name arrival
      if {$arrival eq ""} {
        incr missing
        if {$missing <= 10} {
          lappend failures "$clock $scene: no arrival at $name"
        }
      } else {
        lappend values [list $name $arrival]
      }
    }
    if {$missing > 10} {
      lappend failures "$clock $scene: [expr {$missing - 10}] more registers with no arrival"
    }
    if {[llength $values] == 0} {
      lappend failures "$clock $scene: no register has an arrival"
      continue
    }
    lassign [summary $values] earliest_entry mean latest_entry
    lassign $earliest_entry earliest_name earliest
    lassign $latest_entry latest_name latest
    lappend lines [format "%-8s %-5s %9d %8d %6s %6d %8.3f %8.3f %8.3f %8.3f" \
      $clock $scene [llength $register_pins] $buffers $depth_range $gates $earliest $mean $latest \
      [expr {$latest - $earliest}]]
    lappend extremes "$clock $scene earliest $earliest_name [format %.3f $earliest]"
    lappend extremes "$clock $scene latest   $latest_name [format %.3f $latest]"
    set register_mean($clock,$scene) $mean

    set port_values {}
    foreach entry $values {
      if {[dict exists $port_registers [file dirname [lindex $entry 0]]]} {
        lappend port_values $entry
      }
    }
    if {[llength $port_values] == 0} {
      lappend failures "$clock $scene: no port register found"
    } else {
      lassign [summary $port_values] port_earliest port_mean port_latest
      lappend port_lines [format "%-8s %-5s %9d %8.3f %8.3f %8.3f %8.3f" $clock $scene [llength $port_values] \
        [lindex $port_earliest 1] $port_mean [lindex $port_latest 1] [expr {[lindex $port_latest 1] - [lindex $port_earliest 1]}]]
    }

    foreach entry [pin_arrivals $macro_pins $clock $scene] {
      lassign $entry name arrival
      if {$arrival eq ""} {
        lappend failures "$clock $scene: no arrival at macro pin $name"
        continue
      }
      dict set macro_arrivals $name clock $clock
      dict set macro_arrivals $name $scene $arrival
    }
  }
  if {$others > 0} {
    lappend notes "$clock also reaches $others pins that are not registers, buffers or clock gates"
  }
}

# registers that no clock reaches
set unclocked 0
foreach pin [get_pins [all_registers -clock_pins -edge_triggered]] {
  if {![is_macro_pin $pin] && ![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
    if {$unclocked <= 10} {
      lappend failures "no clock reaches [get_full_name $pin]"
    }
  }
}
if {$unclocked > 10} {
  lappend failures "[expr {$unclocked - 10}] more registers that no clock reaches"
}

# report
lappend lines ""
lappend lines "registers at the ports with a budget ([join $port_inputs { }] in, [join $port_outputs { }] out)"
lappend lines [format "%-8s %-5s %9s %8s %8s %8s %8s" clock scene registers min mean max skew]
lappend lines {*}$port_lines
lappend lines ""
if {[info exists extremes]} {
  lappend lines {*}$extremes
  lappend lines ""
}
if {[info exists macro_arrivals]} {
  lappend lines [format "%-64s %-8s %8s %8s %8s %12s %12s %12s" "macro clock pin" clock slow typ fast \
    "slow - mean" "typ - mean" "fast - mean"]
  foreach name [lsort [dict keys $macro_arrivals]] {
    set entry [dict get $macro_arrivals $name]
    set clock [dict get $entry clock]
    set row [format "%-64s %-8s" $name $clock]
    foreach scene $scenes {
      append row [format " %8.3f" [dict get $entry $scene]]
    }
    foreach scene $scenes {
      append row [format " %12.3f" [expr {[dict get $entry $scene] - $register_mean($clock,$scene)}]]
    }
    lappend lines $row
  }
  lappend lines ""
}
if {[info exists notes]} {
  lappend lines {*}$notes
  lappend lines ""
}
if {[llength $failures]} {
  lappend lines {*}[lmap failure $failures {string cat "FAIL " $failure}]
} else {
  lappend lines "PASS every register of [join $clocks { and }] has a tree and an arrival"
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

if {[llength $failures]} {
  exit 1
}
