source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign $scan_tie_cell tie_master_name tie_pin

# scan data tie
# every scan data pin is held low by one tie cell until the chains are
# stitched. Placement repair splits its net by location. The net is named
# apart from the cell, because repair can join other constant loads to it,
# and a netlist with a cell and a net of one name cannot be read.
set tie [odb::dbInst_create $block [$db findMaster $tie_master_name] scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_low]
[$tie findITerm $tie_pin] connect $tie_net

# plain flops
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# swap
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the same connections.
set swapped 0
foreach flop $flops {
  set name [$flop getName]
  set twin [$db findMaster [dict get $scan_twins [[$flop getMaster] getName]]]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan_swap"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name

  [$scan_flop findITerm SCD] connect $tie_net
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set test_enable [$inst findITerm $clock_gate_test_pin]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# check
set scan_count 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
  if {[lsearch -exact [dict values $scan_twins] [[$inst getMaster] getName]] >= 0} {
    incr scan_count
  }
}
puts "scan swap: $swapped flops swapped, $scan_count scan flops in all, $gates clock gates on $scan_enable_port"

write_db $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
