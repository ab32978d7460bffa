Closure of the signed-off layout
================================

The layout of commit 3825674 (routed DEF with sha256 02f48cee4c74b880)
meets setup at the slow corner (1.08 V, 125 C) with 0.550 ns to spare on
the sample clock and 3.132 ns on the fabric clock, and hold at the fast
corner (1.32 V, -40 C) with 0.084 ns in both modes. The sample clock is
bounded by the read of the 512 x 16 accumulator macros, whose clock to
output time takes 85% of the period. The figures below are those of
:doc:`signoff-3` unless a table says otherwise.

Setup at the slow corner
------------------------

The worst path of each clock in ``func``, as sign-off reported it:

.. list-table:: Worst setup path of each clock, ns
   :header-rows: 1

   * - 
     - ``smp_clk``
     - ``fab_clk``
   * - start
     - ``g_channel[3].u_channel.u_frame_acc.u_sram_b.u_macro`` (``A_DOUT[2]``)
     - ``u_ahb.data_address[8]``
   * - end
     - ``g_channel[3].u_channel.u_frame_acc.capture_b[2]`` (``D``)
     - port ``ahb_hrdata[3]``
   * - unit
     - ``svo_frame_acc`` of channel 3, read port A of the azimuth-B macro
       (``RM_IHPSG13_2P_512x16_c2_bm_bist``), captured at edge 8
     - ``svo_ahb``, read data multiplexer to the bus
   * - period
     - 7.843
     - 13.333
   * - clock arrival at launch
     - 1.620 (``A_CLK``)
     - 0.944
   * - clock arrival at capture
     - 1.518
     - 0.915 (reference register of the port budget)
   * - clock reconvergence pessimism returned
     - 0.072
     - 0.000
   * - clock to output
     - 6.702 (SRAM)
     - 0.375 (register)
   * - logic
     - 0.000
     - 1.474
   * - repair buffers and inverters
     - 0.000
     - 1.889
   * - wire
     - 0.000
     - 0.035
   * - output budget outside the block
     - 
     - 6.000
   * - uncertainty
     - 0.240
     - 0.400
   * - setup time
     - 0.320
     - 
   * - slack
     - 0.550
     - 3.132

The split of the fabric path into logic, repair buffers and wire comes
from the timing session on the routed DEF (see Sources). Wire is the RC
delay between pins, while the load of each wire sits in the delay of
the cell that drives it.

The sample clock's period is spent as 6.702 ns of SRAM clock to output,
0.320 ns of setup, 0.240 ns of uncertainty and 0.031 ns of clock skew
(launch 1.620 less capture 1.518 less the 0.072 ns returned), which
leaves 0.550 ns. The read has no logic in it, because the macro outputs
go straight into capture registers beside the pins. Of the 6.702 ns,
0.32 ns is the 5% late derate. The Memories section of the design plan
lets the macro clock arrive early, but on this macro it arrives 0.103 ns
after the capture register in the derated view. Without derates it is
52 ps ahead of the mean register arrival, the least of the twenty SRAM
clock pins in the clock tree table of Project checks. The two clock
paths part after ``clkbuf_3_6_0_smp_clk``, and the 5% derate on the
0.85 ns that each path runs alone takes more than that lead.

.. code-block:: text

   sign-off of commit 3825674, routed DEF 02f48cee, timing/func/slow_1p08V_125C/setup.rpt
                  0.0455    0.0013    1.6201 ^ g_channel[3].u_channel.u_frame_acc.u_sram_b.u_macro/A_CLK (RM_IHPSG13_2P_512x16_c2_bm_bist)
   1    5.0857    0.0687    6.7022    8.3222 ^ g_channel[3].u_channel.u_frame_acc.u_sram_b.u_macro/A_DOUT[2] (RM_IHPSG13_2P_512x16_c2_bm_bist)
                  0.0515    0.0001    8.3224 ^ g_channel[3].u_channel.u_frame_acc.capture_b[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                  0.0670    0.0011    9.3605 ^ g_channel[3].u_channel.u_frame_acc.capture_b[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                           -0.2400    9.1205   clock uncertainty
                            0.0718    9.1923   clock reconvergence pessimism
                           -0.3197    8.8725   library setup time
                                      0.5502   slack (MET)

The fabric path decodes the registered read address into a select that
fans out to the 32 data bits, so most of its delay is the buffer tree of
that select. It leaves 3.1 ns of the 13.333 ns period after the 6.0 ns
AHB output budget.

.. code-block:: text

   sign-off of commit 3825674, routed DEF 02f48cee, timing/func/slow_1p08V_125C/setup.rpt
                  0.0551    0.0038    0.9444 ^ u_ahb.data_address[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   2    5.9182    0.0620    0.3747    1.3192 v u_ahb.data_address[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   1   31.4441    0.2077    0.3145    4.7146 ^ output26962/X (sg13g2_buf_1)
                  0.2077    0.0015    4.7162 ^ ahb_hrdata[3] (out)
                  0.0644    0.0006   14.2484 ^ u_ahb.templates[307]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                           -0.4000   13.8484   clock uncertainty
                            0.0000   13.8484   clock reconvergence pessimism
                           -6.0000    7.8484   output external delay
                                      3.1322   slack (MET)

Sample clock endpoints by unit
------------------------------

The ten worst ``smp_clk`` endpoints are all read capture registers of
``svo_frame_acc``, nine behind the azimuth-B macro of channel 3 and one
behind the azimuth-A macro of channel 2:

.. list-table:: Ten worst ``smp_clk`` endpoints, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoint
     - start
   * - 0.550
     - ``g_channel[3]...u_frame_acc.capture_b[2]``
     - ``u_sram_b.u_macro/A_DOUT[2]``
   * - 0.553
     - ``g_channel[3]...u_frame_acc.capture_b[1]``
     - ``u_sram_b.u_macro/A_DOUT[1]``
   * - 0.553
     - ``g_channel[3]...u_frame_acc.capture_b[3]``
     - ``u_sram_b.u_macro/A_DOUT[3]``
   * - 0.553
     - ``g_channel[3]...u_frame_acc.capture_b[0]``
     - ``u_sram_b.u_macro/A_DOUT[0]``
   * - 0.576
     - ``g_channel[3]...u_frame_acc.capture_b[7]``
     - ``u_sram_b.u_macro/A_DOUT[7]``
   * - 0.576
     - ``g_channel[2]...u_frame_acc.capture_a[0]``
     - ``u_sram_a.u_macro/A_DOUT[0]``
   * - 0.582
     - ``g_channel[3]...u_frame_acc.capture_b[9]``
     - ``u_sram_b.u_macro/A_DOUT[9]``
   * - 0.583
     - ``g_channel[3]...u_frame_acc.capture_b[8]``
     - ``u_sram_b.u_macro/A_DOUT[8]``
   * - 0.585
     - ``g_channel[3]...u_frame_acc.capture_b[6]``
     - ``u_sram_b.u_macro/A_DOUT[6]``
   * - 0.585
     - ``g_channel[3]...u_frame_acc.capture_b[10]``
     - ``u_sram_b.u_macro/A_DOUT[10]``

The worst endpoint of each unit shows how close the others follow. Of
48,105 ``smp_clk`` endpoints, 447 have less than 1.0 ns of slack, and
all of them lie in the first nine rows below. Every one of the 128 read
capture bits of the eight 512 x 16 macros is among them.

.. list-table:: Worst ``smp_clk`` endpoint of each unit, slow corner
   :header-rows: 1

   * - unit
     - slack (ns)
     - endpoints under 1.0 ns
     - worst endpoint, start
   * - ``svo_frame_acc``, 512 x 16 read capture
     - 0.550
     - 128
     - ``capture_b[2]`` of channel 3, from its macro
   * - ``svo_tracker``, loop filter
     - 0.655
     - 133
     - ``upd_step[4]`` from ``update_error[9]``, channel 3 (15 of the
       endpoints are enables of its clock gates)
   * - ``svo_record``
     - 0.656
     - 32
     - drop counter ``drops[5]`` from port ``rec_ready``, channel 3
   * - ``svo_trellis``
     - 0.727
     - 13
     - branch metric ``difference[16]`` from the tracker's
       ``trellis_restart``, channel 1
   * - ``svo_peak``, arrival time
     - 0.733
     - 6
     - ``out_time[63]`` from ``stage_slot[14]``, channel 0
   * - ``svo_metric``
     - 0.790
     - 96
     - ``symbol_b[0]`` from ``u_cdc_config.cfg_role[0]``, channel 0
   * - ``svo_input``
     - 0.801
     - 6
     - DC mean ``mean[15]`` from ``mean[1]``, channel 1
   * - ``svo_history``, 256 x 64 read
     - 0.813
     - 21
     - ``read_data[6]`` from its macro, channel 1
   * - ``svo_frame_acc``, leak and add
     - 0.846
     - 12
     - ``write_value_a[14]`` from ``u_cdc_config.cfg_leak[1]``, channel 0
   * - ``svo_peak``, divider
     - 1.092
     - 0
     - ``divisor[16]`` from ``stage_slot[0]``, channel 1
   * - ``svo_channel``
     - 1.105
     - 0
     - ``sample_count[31]`` from ``sample_count[0]``, channel 2
   * - ``svo_correlator``
     - 1.291
     - 0
     - ``partial[0]`` of correlator 1 from
       ``u_cdc_config.cfg_template[220]``, channel 2
   * - ``svo_history``, 256 x 64 macro inputs
     - 1.352
     - 0
     - ``A_DIN[37]`` from ``clear``, channel 2
   * - ``svo_record_mux``
     - 1.414
     - 0
     - ``rec_data[14]`` from channel 0's ``u_record.count[0]``
   * - record port outputs
     - 1.634
     - 0
     - ``rec_data[30]`` from ``u_record_mux.rec_data[30]``
   * - ``svo_delay_line``
     - 2.252
     - 0
     - ``line[9]`` from ``previous[10]``, channel 0
   * - ``svo_frame_acc``, 512 x 16 macro inputs
     - 3.954
     - 0
     - ``A_MEN`` from ``stage_valid[6]``, channel 0

Where the next paths spend their time, from the timing session on the
routed DEF, whose slacks agree with sign-off's within 2 ps, and within
8 ps on the 256 x 64 read:

.. list-table:: Next ``smp_clk`` paths, ns
   :header-rows: 1

   * - unit
     - clock to output
     - logic
     - repair buffers
     - wire
     - setup
     - slack
   * - ``svo_tracker``
     - 0.521
     - 5.276
     - 0.672
     - 0.035
     - 0.361
     - 0.654
   * - ``svo_record`` (after 3.9 ns outside the block)
     - 
     - 1.928
     - 0.527
     - 0.041
     - 0.342
     - 0.656
   * - ``svo_trellis``
     - 0.410
     - 5.227
     - 0.666
     - 0.026
     - 0.341
     - 0.725
   * - ``svo_peak``, arrival time
     - 0.409
     - 5.205
     - 0.647
     - 0.029
     - 0.348
     - 0.732
   * - ``svo_history``, 256 x 64 read
     - 5.480 (SRAM)
     - 0.000
     - 0.652
     - 0.225
     - 0.561
     - 0.805
   * - ``svo_peak``, divider
     - 0.552
     - 4.760
     - 0.773
     - 0.032
     - 0.339
     - 1.091
   * - ``svo_correlator``
     - 0.528
     - 4.746
     - 0.542
     - 0.027
     - 0.346
     - 1.291
   * - ``svo_record_mux``
     - 0.463
     - 3.524
     - 1.658
     - 0.040
     - 0.346
     - 1.413

None of these paths carries a hold buffer. The correlator trees are not
near the bound. The worst correlator endpoint starts at a template
register of the configuration crossing. In the same session the worst
path from a delay line tap through the first carry-save stage
(``line[44]`` to ``partial[0]`` of channel 2) has 1.510 ns of slack with
4.785 ns of logic, and the later stages of the tree keep 3.429 ns.

Hold at the fast corner
-----------------------

The worst hold path is the same in both modes, because the AHB inputs
keep a minimum input delay of 0 in ``shift`` as in ``func``. No hold
buffer sits on it. Hold repair stops at a margin of 0.03 ns, which the
path clears by itself.

.. list-table:: Worst hold paths at the fast corner, ns
   :header-rows: 1

   * - mode
     - path
     - hold buffers on the path
     - slack
   * - ``func``
     - port ``ahb_hwdata[11]`` to ``u_ahb.lat_arm_sample[43]`` (``svo_ahb``,
       ``fab_clk``)
     - none (the port buffer ``input26878`` only)
     - 0.084
   * - ``shift``
     - the same path
     - the same
     - 0.084
   * - both, worst of ``smp_clk``
     - port ``smp_data[16]`` to ``g_channel[2].u_channel.in_data[0]``
       (``svo_channel`` input register)
     - ``hold30660`` (``sg13g2_buf_1``, 0.039), after the port buffer
       ``input26917``
     - 0.090
   * - both, worst scan path
     - ``u_frame_acc.u_symbol_a[0]`` to ``u_peak.g_azimuth[0].symbol[0]``
       (``SCD``), channel 1
     - none
     - 0.091
   * - both, worst 256 x 64 input
     - ``u_peak.out_right[23]`` to the history macro's ``A_DIN[39]``,
       channel 0
     - none
     - 0.108
   * - both, worst 512 x 16 input
     - ``u_frame_acc.offset[8]`` to ``u_sram_b.u_macro/A_ADDR[8]``,
       channel 1
     - none
     - 0.136

.. code-block:: text

   sign-off of commit 3825674, routed DEF 02f48cee, timing/func/fast_1p32V_m40C/hold.rpt
   (timing/shift/fast_1p32V_m40C/hold.rpt holds the same lines)
                  0.0279    0.0013    0.3590 ^ u_ahb.lat_arm_sample[89]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                            0.0000    0.3590 v input external delay
   1    5.3810    0.0139    0.0047    0.3637 v ahb_hwdata[11] (in)
   6   68.7745    0.0476    0.0601    0.4238 v input26878/X (sg13g2_buf_4)
                  0.0565    0.0149    0.4387 v u_ahb.lat_arm_sample[43]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                  0.0333    0.0037    0.4050 ^ u_ahb.lat_arm_sample[43]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                            0.0500    0.4550   clock uncertainty
                           -0.1002    0.3548   library hold time
                                      0.0839   slack (MET)

The worst sample clock hold path carries one hold buffer behind its port
buffer:

.. code-block:: text

   sign-off of commit 3825674, routed DEF 02f48cee, timing/func/fast_1p32V_m40C/hold.rpt
                            0.0000    0.6744 v input external delay
   1    3.9560    0.0126    0.0035    0.6779 v smp_data[16] (in)
   1    5.3124    0.0174    0.0401    0.7180 v input26917/X (sg13g2_buf_1)
   1    3.2870    0.0139    0.0388    0.7569 v hold30660/X (sg13g2_buf_1)
                  0.0139    0.0002    0.7571 v g_channel[2].u_channel.in_data[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                  0.0319    0.0013    0.7092 ^ g_channel[2].u_channel.in_data[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                            0.0500    0.7592   clock uncertainty
                           -0.0922    0.6670   library hold time
                                      0.0900   slack (MET)

The layout holds 1,196 hold buffers. Hold repair in the clock tree and
routing stages names every buffer that it inserts ``hold`` followed by a
number, and the DEF marks them ``SOURCE TIMING``. They were counted in
the routed DEF with ``grep -cE '^\s*- hold[0-9]+ sg13g2_'``, and the
routed netlist gives the same count. The layout logs of the two stages
report 416 and 780 insertions, which add up to the same. Each buffer
was then followed through later hold and repair buffers to the pins it
delays.

.. list-table:: Hold buffers in the layout
   :header-rows: 1

   * - pins delayed
     - buffers
   * - 256 x 64 inputs (``A_DIN``, ``A_ADDR``)
     - 425
   * - 512 x 16 inputs (``B_DIN``, ``B_ADDR``, ``A_ADDR``, ``B_WEN``,
       ``B_MEN``, ``A_REN``)
     - 319
   * - register scan data (``SCD``)
     - 348
   * - register data (``D``)
     - 103
   * - other cell input
     - 1
   * - total
     - 1,196

By cell they are 802 ``sg13g2_buf_1``, 295 ``sg13g2_dlygate4sd3_1``, 72
``sg13g2_dlygate4sd2_1``, 22 ``sg13g2_dlygate4sd1_1``, 4
``sg13g2_buf_2`` and 1 ``sg13g2_buf_4``.

What bounds the clock
---------------------

The sample clock is bounded by the 512 x 16 read alone, by 0.10 ns. Its
clock to output (6.702 ns derated), setup (0.320 ns) and uncertainty
(0.240 ns) need 7.26 ns with no logic in the path, so with the clock
tree as built the design cannot run faster than about 7.29 ns (137 MHz)
at the slow corner. For a faster speed grade the first step would be the
useful skew that the design plan allows and the tree does not deliver,
with the 512 x 16 macros clocked about 0.5 ns ahead of the register
mean. The macro inputs can give that up, since their worst setup slack
is 3.95 ns, and their hold improves by as much, which should remove many
of the 319 hold buffers on them. The bound then moves to a group of
single-cycle paths at 0.65 to 0.73 ns of slack (the tracker's loop
filter, the record drop counter behind ``rec_ready``, the trellis branch
metric and the peak search's arrival time), at about 7.19 ns (139 MHz).
Each carries about 5.2 ns of logic in one stage, except the record path,
whose time is fixed by its 3.9 ns port budget. Going further would take
a register in the loop filter's multiply by ``loop_ki``, which costs one
cycle of the phase latency (22 of 28 used) and is safe because
``update_error`` changes only at a stripe, many cycles apart. The
trellis metric and the arrival time adder would each need a second
stage, the latter at one more cycle of the phase latency. The 3.9 ns
budget of ``rec_ready`` leaves 1.9 ns of logic into the record queue, so
it would have to be agreed again with the servo controller, or the drop
count taken a cycle later. The correlator trees and the peak search
divider keep more than 1.0 ns and would not be the first to fail.

Sources
-------

Nothing was rebuilt. Every figure comes from the routed DEF
``build/pnr/final.def`` with sha256 02f48cee4c74b880, the same file that
sign-off read.

.. list-table::
   :header-rows: 1

   * - figures
     - source
   * - slacks, clock arrivals, clock to output, setup, hold, uncertainty
       of the worst paths, and the ten worst endpoints
     - sign-off's ``timing/func/slow_1p08V_125C/setup.rpt`` and
       ``timing/{func,shift}/fast_1p32V_m40C/hold.rpt``
   * - slack of every endpoint, grouped by unit
     - sign-off's ``sta.tsv`` of the same corners, with units taken from
       the instance names and clock gates named by the first register
       they clock
   * - logic, repair buffer and wire split, the next paths, the paths
       inside the correlator trees
     - timing session on the routed DEF
   * - hold buffer count
     - ``grep`` on the routed DEF and netlist
   * - hold buffer classes and cells
     - walk of the routed DEF in the timing session

The sign-off output folder of that run was kept aside, outside the
repository, before later runs emptied it. The timing session ran in
the layout tool (``$(PNR_RUN)`` with ``$(PNR_ENV)``), one session per
mode and corner (``func`` slow, ``func`` fast, ``shift`` fast). Each
read the Liberty files that sign-off listed for the corner, the
corner's SPEF from that output, and the ``effective.sdc`` that
sign-off's timer wrote for that mode and corner, so that every port
budget counts from the same reference register. It reproduced
sign-off's setup on register paths within 2 ps, the 256 x 64 read
within 8 ps and every hold path above within 1 ps. On output ports it
takes the reference register's clock early, where sign-off takes it
late, and it gave 3.068 ns on ``ahb_hrdata[3]`` and 1.473 ns on
``rec_data[30]``. Sign-off's figures stand in the tables above.

Not checked: the typical corner, setup in ``shift`` (sign-off reports
20.395 ns of slack at the slow corner), minimum pulse width and the
electrical limits, which sign-off passed. The speeds in the last
section are reasoned from these paths and were not run.
