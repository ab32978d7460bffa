set project_root [file dirname [file dirname [file normalize [info script]]]]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# kit
# the flow platform's views are the ones that sign-off reads. They differ from
# the kit's own (via rules, TopMetal1 pitch), so the kit is read only for
# macros that the platform lacks.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell_fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set site CoreSite

set history_master RM_IHPSG13_1P_256x64_c2_bm_bist
set accumulator_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs {}
set macro_gds {}
set macro_slow_libs {}
set macro_fast_libs {}
foreach master [list $history_master $accumulator_master] {
  set folder $platform_dir
  if {![file exists $platform_dir/lef/$master.lef]} {
    set folder $sram_dir
  }
  lappend macro_lefs $folder/lef/$master.lef
  lappend macro_slow_libs $folder/lib/${master}_slow_1p08V_125C.lib
  lappend macro_fast_libs $folder/lib/${master}_fast_1p32V_m55C.lib
  lappend macro_gds $folder/gds/$master.gds
}
set macro_lefs [setting_from_env MACRO_LEFS $macro_lefs]
set macro_slow_libs [setting_from_env MACRO_LIBS_SLOW $macro_slow_libs]
set macro_fast_libs [setting_from_env MACRO_LIBS_FAST $macro_fast_libs]
set macro_gds [setting_from_env MACRO_GDS $macro_gds]
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds

# design inputs and results
set design chert_svo
set netlist [setting_from_env NETLIST $project_root/build/synth/chert_svo.v]
set sdc_file [setting_from_env SDC_FILE $project_root/constraints/func.sdc]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE $project_root/constraints/shift.sdc]
set results_dir [setting_from_env PNR_DIR $project_root/build/pnr]

# floorplan
# the outline frozen at release 1.0; the 256x32 banks fit it at 61% of the L core
set die_side 2842.56
set core_utilization 0.62
# a placed design is held between these. The floor allows for rounding the
# side up to the grid, the ceiling leaves room for the tree and hold buffers.
set utilization_floor 0.57
set utilization_ceiling 0.72
set outline_limit_um2 7.0e6
set core_margin_x 15.36
set core_margin_y 15.12
# the side is a multiple of 60.48 um, so the die, the notch corner and the
# core edges all fall on the 0.48 um site and 3.78 um row grids.
set die_grid 60.48
set site_width 0.48
set row_height 3.78
set notch_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
# the notch obstruction stands this far off the notch edges, so pins on those
# edges keep their spacing to it and no wire fits in between.
set notch_clearance 0.3
# The router counts the die's notch as an obstruction and calls a pin that
# touches it a short, so notch pins end one track inside the edge.
set notch_pin_inset 0.48

proc die_side_for_area {cell_area macro_area} {
  global core_utilization core_margin_x core_margin_y die_grid
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set side [expr {$die_grid * ceil(sqrt($core_area / 0.75) / $die_grid)}]
  while {($side - 2 * $core_margin_x) * ($side - 2 * $core_margin_y) - $side * $side / 4.0 < $core_area} {
    set side [expr {$side + $die_grid}]
  }
  return $side
}

# tracks
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_tracks {
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}
set signal_layers Metal2-Metal5
# clock nets above the leaves
set clock_layers Metal4-Metal5

# scan
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_tie_cell {sg13g2_tielo L_LO}
set clock_gate_master sg13g2_slgcp_1
set clock_gate_test_pin SCE

# scan chains, by clock port and count, numbered in this order
set scan_chains {smp_clk 15 fab_clk 1}
set scan_in_port scan_in
set scan_out_port scan_out
# cell, chain end pin, scan_mode pin and output
set scan_out_gate {sg13g2_and2_1 A B X}
set scan_band_width 40.0
set port_buffer_cell sg13g2_buf_4
# flops of svo_sync and svo_reset_sync, which no chain may end on
# spare flip-flops too, since a revision may make one a first stage
set synchronizer_pattern {(^|\.)u_(reset_)?sync[a-z_]*\.stage\\?\[|^spare_}

# macros
# a column of six macros in each arm: accumulator channels between the two
# banks of a channel, one history channel between the arm's two histories
set acc_channel_height 100.0
set history_channel_height 130.0
set macro_stack_gap 7.56
set macro_halo 10.0
# cells in the logic channel and its mouth are held to this share of the area
set macro_channel_density 50
set macro_mouth_depth 40.0

# pins
set pin_layer_vertical_edge Metal3
set pin_layer_horizontal_edge Metal4
set pin_pitch 10.0
set pin_corner_clearance 40.0
set pins_west {rec_* ahb_* fab_clk fab_rst_n smp_rst_n}
set pins_south {scan_en scan_mode scan_in* scan_out*}
set pins_notch_west {smp_clk smp_data[15:0] smp_valid[1:0]}
set pins_notch_south {smp_data[31:16] smp_valid[3:2]}
set sample_clock_port smp_clk

# power grid
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set macro_metal5_width 1.8
set macro_metal5_pitch 20.16
set macro_metal5_offset 5.0

# placement
# guides of the read crossing: its sample-side registers and the answer's
# multiplexer in a square centred on the diagonal of the south-west
# quadrant, where both pairs of history macros are 1,870 um away by the
# routing, each history's read data registers along its macro's pins. The
# square keeps clear of the notch corner, where the correlator clusters of
# both head modules meet, and stays nearer the bus slave.
set crossing_register_pattern {^u_cdc_read\.(request_seen|owed|outstanding|issue|channel|read_select|read_entry|acknowledge_toggle|hold_data|hold_error|u_sync_request)}
set crossing_answer_pattern {^u_cdc_read\.hold_(data|error)}
set history_read_pattern {^g_channel\\?\[([0-3])\\?\]\.u_channel\.u_history\.read_data}
set crossing_guide_centre 1000.0
set crossing_guide_size 160.0
set crossing_fanout_limit 64
set history_guide_depth 30.0
set place_threads 8
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*}
set place_density_margin 0.10
set ocv_derate 0.05

# spare cells
# groups of a metal-only revision's cells, placed after global placement.
# Each group has its own tie cells on the spare inputs. The flip-flops are
# clocked from the root of their domain, reset with it and stitched into
# its chains, so a revision adds no clock sink and keeps full scan.
set spare_tile_count 10
set spare_general_groups 48
set spare_general_group {
  flop 2 sg13g2_sdfrbpq_1
  inv 2 sg13g2_inv_2
  nand 2 sg13g2_nand2_2
  nor 2 sg13g2_nor2_2
  aoi 1 sg13g2_a21oi_2
  aoi22 1 sg13g2_a22oi_1
  mux 1 sg13g2_mux2_2
}
# beside each channel's record queue, and beside the bus slave and the
# status synchronizers. A fix of the queue changes its control, so its group
# stands at the drop counter and not at the centre of its 256 data bits,
# which on the 256x32 layout lay 200 um and more from the counter. The
# synchronizer group stands at the spare report's anchor, the first stage
# of the first status bit, since the stages spread over 250 um on the
# release 2.1 layout.
set spare_record_anchor {g_channel\\?\[%d\\?\]\.u_channel\.u_record\.drops}
set spare_bus_anchors {
  ahb {^u_ahb\.}
  sync {^u_sync_status\.stage\\?\[0\\?\]}
}
# eight flip-flops, the two stages of four flags, as the first revision took
# at the status synchronizers; on the 256x32 layout the general groups with
# fabric flip-flops lie 250 um from them
set spare_bus_group {
  flop 8 sg13g2_sdfrbpq_1
  inv 2 sg13g2_inv_2
  nand 2 sg13g2_nand2_2
  nor 2 sg13g2_nor2_2
  aoi 1 sg13g2_a21oi_2
  aoi22 1 sg13g2_a22oi_1
  mux 4 sg13g2_mux2_2
}
# beside the cells that drive each half of the read data port, whose bits
# a revision changes with a multiplexer each
set spare_read_port ahb_hrdata
set spare_read_width 32
set spare_read_group {
  flop 2 sg13g2_sdfrbpq_1
  inv 4 sg13g2_inv_2
  nand 2 sg13g2_nand2_2
  nor 2 sg13g2_nor2_2
  aoi 1 sg13g2_a21oi_2
  aoi22 1 sg13g2_a22oi_1
  mux 8 sg13g2_mux2_2
}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_pattern {^spare_}
set spare_flop_master sg13g2_sdfrbpq_1
# a revision's nets stay below Metal5, which the grid shares over the macros
set eco_layers Metal2-Metal4

# clock tree
# Liberty limits every pin to a fanout of 8, the tree's leaves too. The
# sample clock's trunk runs from the port to the centre of each arm's sinks
# in equal segments on Metal4 and Metal5 at twice the width and spacing. A
# clock gate cannot drive its registers within the clock pin slew limit, so
# each gets one buffer at the centre of its registers, and the builder
# makes the tree behind a gate whose registers lie further apart.
# Below the trunk the builder takes cells up to sg13g2_buf_4 only, and its
# slew aim at the slow corner is eased from 94 to 172 ps (a load ratio of
# 1.1 scales it by 1.1/0.6), against sign-off's limit of 150 ps at the
# typical corner, where slews are about 0.7 times those at the slow one:
# the tree's buffers switch every cycle, and a sg13g2_buf_8 takes twice the
# internal energy of a sg13g2_buf_4. Leaves drive eight pins at most either
# way, so the aim moves the branches above them. On the 256x32 layout with
# the spare groups of release 2.0, ratios of 1.0, 1.1 and 1.2 gave 1,614,
# 1,286 and 1,544 main branch buffers and 28.73, 27.47 and 28.25 mW of clock
# power at the clock tree stage, with 0.100 to 0.107 ns at the worst
# register clock pin at the typical corner (runs/layout-2.0.rst). Trees
# behind gates end in sg13g2_buf_4 too, where the builder would pick
# sg13g2_buf_16.
set cts_cluster_size 8
set cts_max_skew 0.2
set cts_load_ratio 1.1
set trunk_cell sg13g2_buf_16
set trunk_segments 2
set trunk_layers Metal4-Metal5
set gate_buffer_cell sg13g2_buf_4
# A sg13g2_buf_2 reaches 104 ps at 47 fF at the typical corner, and eight
# register clock pins and the wire of a cluster under 60 um stay below
# 45 fF, so such gates take the smaller cell. It draws no less internal
# power than a sg13g2_buf_4, but the tree built without it and without the
# macro clock delays came out 1.6 mW higher (runs/layout-2.0.rst, A5).
set gate_buffer_small_cell sg13g2_buf_2
set gate_buffer_small_span 60.0
set gate_tree_span 200.0
set tree_cells {sg13g2_buf_2 sg13g2_buf_4}
set gated_tree_cells {sg13g2_buf_2 sg13g2_buf_4}
set gated_tree_leaf_cell sg13g2_buf_4
set gated_tree_dont_use {sg13g2_buf_8 sg13g2_buf_16}
# the accumulator read port, whose paths make read-port-paths reports. The
# 256x32 read keeps about 0.76 ns at 7.142 ns with no lead, so its clock is
# an ordinary sink of the tree.
set read_macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
# the builder balances each arm below its tap on its own. An arm whose mean
# register arrival comes earlier than the latest arm's gets that difference
# in buffers ahead of its tap, rounded to whole buffers, each about 0.15 ns
# at the slow corner there.
set arm_delay_cell sg13g2_buf_2
set arm_delay_step 0.15
# a macro clock pin loads a buffer with about 4 fF, which a sg13g2_buf_2
# delays by about 0.1 ns at the slow corner
set macro_delay_cell sg13g2_buf_2
set macro_delay_step 0.1
set max_fanout 8

# timing repair
# repair gives back for area what it does not need for the margin. On the
# layout of release 1.1 the worst path lost 0.47 ns from the tree to the
# global routes, was repaired back with the same margin, and ended at
# sign-off 0.001 ns from it, so 0.6 ns leaves the grade's timing positive
# where repair reaches the margin
set setup_margin 0.6
# percent of the slew and capacitance limits that repair on global routes
# keeps in hand. Sign-off read 12% more load than the router's extraction on
# a register output near its limit, so the capacitance keeps 20, and on the
# first 256x32 layout an o21ai_1 on a 204 um net passed with 10 and reached
# 2.546 ns of slew at sign-off against 2.507, so the slew keeps 20 too.
set repair_slew_margin 20
set repair_cap_margin 20
set hold_margin 0.03
# hold uncertainty at the SRAM clock pins, so that repair leaves 0.1 ns on
# their inputs beyond the 0.05 ns of the constraints
set macro_hold_uncertainty 0.15

# routing
# global route adjustments for the routing stage, kept off the placer, which
# would swell cells against them
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_threads 8
# repair on the extracted wires after detailed routing, in percent of the
# limits: the 12% by which sign-off scales capacitance, and some in hand
set routed_repair_rounds 3
set routed_slew_margin 20
set routed_cap_margin 20
set routed_register_cell sg13g2_sdfrbpq_1
set routed_register_cap 0.254
set antenna_diode sg13g2_antennanp
set extraction_rules $platform_dir/rcx_patterns.rules

# finish
# plain fill cells only, because the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set gds_tech $platform_dir/sg13g2.lyt
set gds_layer_map $platform_dir/sg13g2.map
