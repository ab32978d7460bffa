source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set base_dir [setting_from_env ECO_BASE_DIR $results_dir]
set eco_dir [setting_from_env ECO_DIR $project_root/build/rev2/pnr]
set mapping_file [setting_from_env ECO_MAPPING $project_root/eco/rev2/mapping.tsv]
file mkdir $eco_dir

read_corner_libraries
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_thread_count $route_threads
set block [ord::get_db_block]

# nets named by the mapping
# new:NAME is a net of the revision, port:NAME:input the net into the
# buffer that drives output port NAME
proc port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: no buffer drives $port"
}

proc mapped_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^new:(.+)$} $name -> net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    return $net
  }
  if {[regexp {^port:(.+):input$} $name -> port]} {
    return [[[port_buffer $port] findITerm A] getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the base"
  }
  return $net
}

proc mapped_inst {name} {
  if {[regexp {^port:(.+)$} $name -> port]} {
    return [port_buffer $port]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the base"
  }
  return $inst
}

# read the whole table first, so that port nets resolve against the base
set rows {}
set handle [open $mapping_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [string match "cell\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "eco: cannot read mapping line: $line"
  }
  lassign $fields cell master instance pin net_name
  set inst [mapped_inst $instance]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $instance is [[$inst getMaster] getName], the mapping says $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  lappend rows [list $cell $iterm [mapped_net $net_name]]
}
close $handle

# connections
# a net that loses a pin loses its wires too, since they still reach the pin
global_route -start_incremental
set touched [dict create]
set rerouted [dict create]
foreach row $rows {
  lassign $row cell iterm net
  set old [$iterm getNet]
  if {$old ne "NULL" && $old eq $net} {
    continue
  }
  [$iterm getInst] setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set rerouted [$old getName] $old
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "eco map: $cell [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0 && [$net getWire] eq "NULL"} {
    dict set rerouted $name $net
  }
}
# every changed net keeps below the held layers. The mapping takes only nets
# with no wire on them, since the router redoes a net's wires above its range
set changed [lsort -unique [concat [dict keys $touched] [dict keys $rerouted]]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $eco_layers [get_nets $changed]
global_route -end_incremental
puts "eco map: [llength $changed] nets changed, [dict size $rerouted] routed anew"

# route
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
global_connect
check_placement

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
set handle [open $eco_dir/nets_changed.txt w]
puts $handle [join $changed "\n"]
close $handle

# timing on extracted wires
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
drop_macro_hold_margin
report_slack_by_clock eco
foreach row $rows {
  lassign $row cell iterm
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $spare_flop_master} {
    report_checks -path_delay max -scenes slow -to [get_pins [$inst getName]/D]
    report_checks -path_delay min -scenes fast -to [get_pins [$inst getName]/D]
  }
}
foreach port {ahb_hrdata[8] ahb_hrdata[9] ahb_hrdata[10] ahb_hrdata[11] ahb_hrdata[12] ahb_hrdata[13]} {
  report_checks -path_delay max -scenes slow -to [get_ports $port]
  report_checks -path_delay min -scenes fast -to [get_ports $port]
}
