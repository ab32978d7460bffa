set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl

set design_file [setting_from_env POWER_DESIGN $results_dir/7_cts.odb]
set activity_file [setting_from_env POWER_ACTIVITY ""]
if {![file readable $activity_file]} {
  error "tree power: no activity file ($activity_file)"
}

# typical corner with the placement's wires, as a first look before routing
foreach lib [concat $cell_slow_libs $macro_slow_libs] {
  read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $design_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $extraction_rules
estimate_parasitics -placement

# switching activity of the workload run, by pin name; new clock buffers
# take theirs from the clock
namespace eval ::so {}
set annotated 0
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $stream
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
if {$annotated == 0} {
  error "tree power: no pin of the design is named in $activity_file"
}

# instances whose outputs carry a clock, by part of the tree
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set groups {clock_gates clock_main clock_behind_gates clock_other registers macros logic}
foreach group $groups {
  dict set count $group 0
  dict set power $group 0.0
}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[dict exists $clock_cells $name]} {
    if {$cell eq $clock_gate_master} {
      set group clock_gates
    } elseif {[string match *clock_trunk* $name] || [string match *smp_clk* $name]} {
      set group clock_main
    } elseif {[string match clock_gated* $name] || [regexp {^clkbuf_.*_[0-9]+_$} $name]} {
      set group clock_behind_gates
    } else {
      set group clock_other
    }
  } elseif {[string match RM_* $cell]} {
    set group macros
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
    set group registers
  } else {
    set group logic
  }
  dict incr count $group
  dict set power $group [expr {[dict get $power $group] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}

puts "tree power of $design_file, activity of $activity_file ($annotated pins)"
set clock_total 0.0
set total 0.0
foreach group $groups {
  set value [expr {1e3 * [dict get $power $group]}]
  puts [format "%-20s %8d %9.2f mW" $group [dict get $count $group] $value]
  set total [expr {$total + $value}]
  if {[string match clock_* $group]} {
    set clock_total [expr {$clock_total + $value}]
  }
}
puts [format "%-20s %8s %9.2f mW" clock "" $clock_total]
puts [format "%-20s %8s %9.2f mW" total "" $total]

# clock pin slew against sign-off's limit at this corner
set worst 0.0
foreach pin [get_pins [all_registers -clock_pins -edge_triggered]] {
  set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
}
puts [format "worst clock pin slew %.3f ns" $worst]
