set top ""
set out ""
set sdc ""
set libs {}
set lefs {}
set parameters {}
set threads 8
set stages ""
set clock_gate ""
set signoff_dir /opt/signoff
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        --top { set argv [lassign $argv top] }
        --out { set argv [lassign $argv out] }
        --sdc { set argv [lassign $argv sdc] }
        --lib { set argv [lassign $argv value]; lappend libs $value }
        --lef { set argv [lassign $argv value]; lappend lefs $value }
        -G { set argv [lassign $argv value]; lappend parameters $value }
        --threads { set argv [lassign $argv threads] }
        --stages { set argv [lassign $argv stages] }
        --clock-gate { set argv [lassign $argv clock_gate] }
        --signoff-dir { set argv [lassign $argv signoff_dir] }
        default { lappend sources $word }
    }
}
foreach {name value} [list --top $top --out $out --sdc $sdc --lib $libs sources $sources] {
    if {$value eq ""} { error "synth.tcl: $name is missing" }
}
file mkdir $out
set_thread_count $threads

# libraries, standard cells first since they set the units
foreach lib $libs { read_liberty $lib }
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] { read_lef -library $lef }

# scan flops are swapped in after the floorplan, and hold delay cells, strong drivers and
# three-state cells are left to layout; latches only as scan lockups
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_buf_16 sg13g2_inv_16 sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_options [list -top $top]
foreach parameter $parameters { lappend read_options -parameter $parameter }
read_rtl {*}$read_options $sources
link_design $top

# always-enabled clock gates would otherwise be dropped
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates held: [llength $gates]"

read_sdc -read_dir $signoff_dir $sdc

# enabled registers behind clock gates; the scan stage joins their test pins to scan_en.
# A gate takes at most eight registers, the fanout that one buffer behind it may drive.
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits 4 -max_bits 8
}

if {$stages ne ""} {
    synthesize -stages $stages
} else {
    synthesize
}

# results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_check_types > $out/electrical.rpt
report_checks -path_count 20 > $out/timing.rpt

# cell and area summary
proc tally {kind cell_area} {
    global count area
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}

proc row {report label kind} {
    global count area
    puts $report [format "%-30s %10d %14.1f" $label [dict get $count $kind] [dict get $area $kind]]
}

set kinds {all macro standard buffer inverter tie gate flop latch logic}
set count [dict create]
set area [dict create]
foreach kind $kinds {
    dict set count $kind 0
    dict set area $kind 0.0
}
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] { dict set flops [get_full_name $cell] 1 }
set latches [dict create]
foreach cell [all_registers -cells -level_sensitive] { dict set latches [get_full_name $cell] 1 }

foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    tally all $cell_area
    if {[get_property $cell is_macro]} {
        tally macro $cell_area
        continue
    }
    tally standard $cell_area
    if {[get_property $cell is_buffer]} {
        tally buffer $cell_area
        continue
    }
    if {[string match sg13g2_tie* $master]} {
        tally tie $cell_area
        continue
    }
    tally logic $cell_area
    if {[get_property $cell is_inverter]} {
        tally inverter $cell_area
    } elseif {$master eq "sg13g2_slgcp_1"} {
        tally gate $cell_area
    } elseif {[dict exists $flops $name]} {
        tally flop $cell_area
    } elseif {[dict exists $latches $name]} {
        tally latch $cell_area
    }
}

set report [open $out/area.rpt w]
puts $report [format "%-30s %10s %14s" "" cells "area (um2)"]
row $report "all cells" all
row $report "macros" macro
row $report "standard cells" standard
row $report "buffers" buffer
row $report "tie cells" tie
row $report "cells without buffers and ties" logic
row $report "flip-flops" flop
row $report "latches" latch
row $report "clock gates" gate
row $report "inverters" inverter
close $report

set report [open $out/slack.rpt w]
puts $report "worst setup slack (ns): [format %.3f [worst_slack -max]]"
puts $report "total negative slack (ns): [format %.3f [total_negative_slack -max]]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report "clock $name: period [format %.3f [get_property $clock period]] ns"
}
close $report
