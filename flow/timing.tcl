# corners
proc read_corner_libraries {} {
  global cell_slow_libs macro_slow_libs cell_fast_libs macro_fast_libs
  define_corners slow fast
  foreach lib [concat $cell_slow_libs $macro_slow_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $cell_fast_libs $macro_fast_libs] {
    read_liberty -corner fast $lib
  }
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {A_CLK B_CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$pin]
      }
    }
  }
  return $pins
}

# modes
# func is timed at the corners slow and fast, shift at shift_slow and
# shift_fast, so that hold repair covers the scan paths and ports too
proc read_modes {} {
  global sdc_file shift_sdc_file macro_hold_uncertainty
  global cell_slow_libs macro_slow_libs cell_fast_libs macro_fast_libs
  foreach {mode file} [list func $sdc_file shift $shift_sdc_file] {
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold $macro_hold_uncertainty [macro_clock_pins]
  }
  if {[lsearch [lmap scene [get_scenes] {$scene name}] shift_slow] < 0} {
    define_scene shift_slow -mode shift -liberty [concat $cell_slow_libs $macro_slow_libs]
    define_scene shift_fast -mode shift -liberty [concat $cell_fast_libs $macro_fast_libs]
  }
  set_mode func
}

# reports give the slack of the constraints alone
proc drop_macro_hold_margin {} {
  foreach mode {shift func} {
    set_mode $mode
    unset_clock_uncertainty -hold [macro_clock_pins]
  }
}

# worst and total slack of each clock in each scene
proc report_slack_by_clock {stage} {
  foreach scene [lmap scene [get_scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene \
          -path_group $name -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
        set worst ""
        set total 0.0
        foreach line [split $text "\n"] {
          if {![regexp {\s(-?[0-9]+\.[0-9]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            continue
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
        puts [format "%s: %s %s %s WNS %s ns TNS %.3f ns" $stage $scene $check $name $worst $total]
      }
    }
  }
}

# port buffers after repair
# Setup repair removes buffers to win time, and a port buffer can go with
# them, which leaves the port on logic. Each port that lost its buffer
# gets a new one.
proc restore_port_buffers {} {
  global port_buffer_cell
  set restored 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf_[0-9]+|dlygate\S+|antennanp)$} $master_name]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net
      puts "port buffers: [$bterm getName] had none"
      incr restored
    }
  }
  puts "port buffers: $restored restored"
}
