# Clock tree by depth: walks each clock from its port through buffers,
# inverters and clock gates, and counts at each depth the buffers, the
# clock gates and the sinks (registers and macro clock pins) that the
# tree reaches. For the top levels it also lists each buffer with its
# cell and place, and the H-tree level that its name carries
# (clkbuf_LEVEL_...), so that two trees can be compared level by level.
# Reads only the database; times nothing.
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl

set design_file [setting_from_env TREE_DESIGN $results_dir/7_cts.odb]
set report_file [setting_from_env TREE_REPORT $results_dir/clock_tree_levels.txt]
set listed_depths [setting_from_env TREE_LISTED_DEPTHS 5]
set clocks {smp_clk fab_clk}

read_db $design_file
set block [ord::get_db_block]

# input pins on a net, the pins that the clock drives onward
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set out [open $report_file w]
puts $out "clock tree levels of $design_file"
foreach clock $clocks {
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    close $out
    error "clock_tree_levels: no net $clock in $design_file"
  }
  puts $out ""
  puts $out [format "%-8s %5s %8s %6s %9s %6s" clock depth buffers gates registers macros]
  set front [list $net]
  set depth 0
  set listing {}
  while {[llength $front] > 0} {
    if {$depth > 40} {
      close $out
      error "clock_tree_levels: $clock deeper than 40 levels, a loop?"
    }
    set next {}
    set buffers 0
    set gates 0
    set registers 0
    set macros 0
    foreach driven $front {
      foreach iterm [net_loads $driven] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
          incr buffers
          lappend next {*}[output_nets $inst]
          if {$depth < $listed_depths} {
            set name [$inst getName]
            if {[regexp {^clkbuf_(leaf|\d+)_} $name -> level]} {
            } else {
              set level "-"
            }
            set box [$inst getBBox]
            lappend listing [format "%-8s %5d %-6s %-14s %8.1f %8.1f  %s" $clock $depth $level $master \
              [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $name]
          }
        } elseif {[string match "sg13g2_*lgcp*" $master]} {
          incr gates
          lappend next {*}[output_nets $inst]
        } elseif {[[$inst getMaster] isBlock]} {
          incr macros
        } else {
          incr registers
        }
      }
    }
    puts $out [format "%-8s %5d %8d %6d %9d %6d" $clock $depth $buffers $gates $registers $macros]
    set front $next
    incr depth
  }
  puts $out ""
  puts $out "buffers at depth 0 to [expr {$listed_depths - 1}]: clock, depth, H-tree level in the name, cell, x, y (um), name"
  foreach line $listing {
    puts $out $line
  }
}
close $out
puts "clock_tree_levels: written $report_file"
