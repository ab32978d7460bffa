Closure of the signed-off layout
================================

The layout of commit 95544a8 (routed DEF with sha256 761b1487641c234a,
the same file that the flow built at commit 045ff92)
meets setup at the slow corner (1.08 V, 125 C) with 0.227 ns to spare on
the sample clock and 3.006 ns on the fabric clock, and hold at the fast
corner (1.32 V, -40 C) with 0.065 ns in ``func`` and 0.045 ns in
``shift``. The sample clock is bounded by the loop filter of the
tracker in channel 2, where 1.05 ns of the path is repair buffers. The
read of the 512 x 16 accumulator macros, which bounded the layout of
commit 3825674, comes second at 0.399 ns. The figures below are those of
the record run of sign-off at commit 95544a8 (:doc:`signoff-5`) unless
a table says otherwise.

Changes from the layout of commit 3825674
-----------------------------------------

Between the two layouts the RTL changed in one parameter (case V-1 of
the design review, where the fabric copy of the sample reset now starts
in reset), and the scan swap stage gave the scan data tie's net a name
of its own. Synthesis gave 120,971 cells where it gave 120,799, with the
same 22,954 registers and 3,304 clock gates. For the same 21,744 sinks
the clock tree stage then built a deeper sample clock tree:

.. code-block:: text

   layout flow at commit c8da851, routed DEF 02f48cee (the layout of 3825674, byte for byte), build/pnr/7_cts.log
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:52, 2:29, 3:35, 4:172, 5:712, 6:2657, 7:101, 8:79..
   [INFO CTS-0017]     Max level of the clock tree: 9.
   [INFO CTS-0102]  Path depth 7 - 9
   [INFO CTS-0901]  Latency 1465.7 - 1708.9 ps, skew 243.3 ps, largest slew at a register 88.7 ps, wire 504839 um

   layout flow of the record run at commit 95544a8, routed DEF 761b1487, build/pnr/7_cts.log
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:46, 2:33, 3:4, 4:92, 5:564, 6:2438, 7:28, 8:451..
   [INFO CTS-0017]     Max level of the clock tree: 13.
   [INFO CTS-0102]  Path depth 9 - 13
   [INFO CTS-0901]  Latency 1802.2 - 2055.2 ps, skew 252.9 ps, largest slew at a register 102.4 ps, wire 533426 um

The log does not say why the tree went deeper on a netlist that differs
by 172 cells. ``make clock-tree-levels`` walks each clock tree of the
clock tree stage's database depth by depth. It was run on the database
of this layout and on that of commit 3825674, whose flow was rebuilt to
the clock tree stage in a scratch checkout (its ``7_cts.log`` gave the
lines quoted above again). It shows where the depth came from:

.. code-block:: text

   make clock-tree-levels on 7_cts.odb, smp_clk: buffers, clock gates and sinks at each depth
            commit 3825674                    commit 95544a8
   depth  buffers gates registers macros   buffers gates registers macros
     0        2      0        0      0          1      0        0      0
     1        4      0        0      0          3      0        0      0
     2        7      0        0      0          4      0        0      0
     3       23      0        0      0          8      0        0      0
     4       96      3        0      0         14      0        0      0
     5      390     56        0      0         25      0        0      0
     6      188   2939        0      0         62      5        0      0
     7     3691     95      216     18        266     24        0      0
     8      107      0    20919      2        350   1414        0      0
     9        0      0      589      0       1762   1433      107      3
    10                                        1696    217     9345     10
    11                                         273      0    10267      4
    12                                          62      0     1514      3
    13                                           0      0      491      0

On the old layout the port drove two buffers of level 1 of the builder's
H-tree, the tree went from level 4 to level 6 at depth 4, and 42 leaf
buffers already hung at depths 3 and 4, so most clock gates sat at
depth 6 and most registers at depth 8. On this layout the port drives a
root buffer (``clkbuf_0_smp_clk``), the tree buffers every level from 2
to 5 at depths 1 to 4 and stays narrow there (14 buffers at depth 4
against 96), and the gates sit at depths 8 and 9, the registers at 10
and 11. The builder thus chose another topology for the top of the
tree, two to three levels deeper, on a placement that differs by 172
cells. Why it chose so is not known, since its log gives no reason and
its settings did not change. A trunk that the flow's clock tree stage
places itself, with the builder adding only the branches below it,
would take that choice away from the builder; that was not tried. At sign-off the sample clock
sinks are reached 0.30 ns later on average (1.905 ns against 1.608 ns).
In the timing session on both DEFs the skew on the new worst path
(``update_error[7]`` to ``upd_step[3]`` of channel 2) hardly changed.
The launch clock arrives 0.165 ns after the capture clock, against 0.149
ns on the old layout. Most of the 0.98 ns that this path lost is in the
data path, which now carries 1.049 ns of repair buffers instead of 0.221
ns. Right after the tree the flow's own timing found 17 failing
endpoints at -0.822 ns, where the old layout had one at -0.235 ns, and
the repair that followed removed 1,758 buffers and inserted 1,231 (3,438
and 1,724 before). The logs do not show which step left the repair cells
on the fanout of ``update_error[7]``. The 512 x 16 read, on the other
hand, lost its margin through the clock. On channel 0 the macro clock
now arrives 0.244 ns after its capture register, against 0.015 ns
before.

.. list-table:: Key figures of the two layouts, ns unless stated
   :header-rows: 1

   * - figure
     - 3825674 (DEF 02f48cee)
     - 95544a8 (DEF 761b1487)
   * - ``smp_clk`` setup, slow
     - +0.550 (512 x 16 read)
     - +0.227 (tracker loop filter)
   * - worst 512 x 16 read
     - +0.550
     - +0.399
   * - worst tracker loop filter
     - +0.655
     - +0.227
   * - ``fab_clk`` setup, slow
     - +3.132
     - +3.006
   * - ``smp_clk`` endpoints under 1.0 ns
     - 447
     - 721
   * - hold, fast, ``func``
     - +0.084
     - +0.065
   * - hold, fast, ``shift``
     - +0.084
     - +0.045
   * - hold buffers (clock tree and routing stages)
     - 1,196 (416 and 780)
     - 1,205 (401 and 804)
   * - flow's own ``smp_clk`` setup after routing
     - +0.560
     - +0.292
   * - ``smp_clk`` tree path depth and latency estimate (CTS)
     - 7 to 9, 1466 to 1709 ps
     - 9 to 13, 1802 to 2055 ps

Setup at the slow corner
------------------------

The worst path of each clock in ``func``, as sign-off reported it:

.. list-table:: Worst setup path of each clock, ns
   :header-rows: 1

   * - 
     - ``smp_clk``
     - ``fab_clk``
   * - start
     - ``g_channel[2].u_channel.u_tracker.update_error[7]`` (``Q``)
     - ``u_ahb.data_address[2]``
   * - end
     - ``g_channel[2].u_channel.u_tracker.upd_step[3]`` (``D``)
     - port ``ahb_hrdata[17]``
   * - unit
     - ``svo_tracker`` of channel 2, loop filter (``update_error`` times
       ``loop_ki``, taken from the step and clamped)
     - ``svo_ahb``, read data multiplexer to the bus
   * - period
     - 7.843
     - 13.333
   * - clock arrival at launch
     - 1.984
     - 0.905
   * - clock arrival at capture
     - 1.819
     - 0.894 (reference register of the port budget)
   * - clock reconvergence pessimism returned
     - 0.048
     - 0.000
   * - clock to output
     - 0.488 (register)
     - 0.422 (register)
   * - logic
     - 5.325
     - 1.637
   * - repair buffers and inverters
     - 1.049
     - 1.790
   * - wire
     - 0.030
     - 0.067
   * - output budget outside the block
     - 
     - 6.000
   * - uncertainty
     - 0.240
     - 0.400
   * - setup time
     - 0.368
     - 
   * - slack
     - 0.227
     - 3.006

The split of both paths into logic, repair buffers and wire comes from
the timing session on the routed DEF (see Sources). Wire is the RC
delay between pins, while the load of each wire sits in the delay of
the cell that drives it.

The sample clock's period is spent as 6.892 ns of data path, 0.368 ns of
setup, 0.240 ns of uncertainty and 0.117 ns of clock skew (launch 1.984
less capture 1.819 less the 0.048 ns returned), which leaves 0.227 ns.
The start register is an ``sg13g2_sdfrbpq_1`` with six loads, and three
size-1 repair cells on its fanout take 0.86 ns. On the layout of commit
3825674 the same path started at an ``sg13g2_sdfrbpq_2``, had a single
``sg13g2_buf_4`` repair buffer and kept 1.208 ns (timing session on both
DEFs). The two clock paths part after ``clkbuf_2_0_0_smp_clk``, and each
passes a clock gate.

.. code-block:: text

   sign-off record run of commit 95544a8, routed DEF 761b1487, timing/func/slow_1p08V_125C/setup.rpt
                  0.0672    0.0015    1.9839 ^ g_channel[2].u_channel.u_tracker.update_error[7]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   6   34.2939    0.2308    0.4880    2.4719 ^ g_channel[2].u_channel.u_tracker.update_error[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   6   27.7337    0.1816    0.2657    2.7376 v rebuffer12586/Y (sg13g2_inv_1)
   6   35.2834    0.2264    0.3160    3.3631 v rebuffer23787/Y (sg13g2_inv_1)
   5   25.3322    0.1405    0.2753    3.6384 v rebuffer12588/X (sg13g2_buf_1)
   5   23.4302    0.1429    0.2024    8.6047 v rebuffer16486/Y (sg13g2_inv_1)
                  0.2056    0.0003    8.8754 ^ g_channel[2].u_channel.u_tracker.upd_step[3]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                  0.0930    0.0011    9.6621 ^ g_channel[2].u_channel.u_tracker.upd_step[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                           -0.2400    9.4221   clock uncertainty
                            0.0477    9.4698   clock reconvergence pessimism
                           -0.3678    9.1020   library setup time
                                      0.2266   slack (MET)

The fabric path decodes the registered read address into a select that
fans out to the 32 data bits, so most of its delay is the buffer tree of
that select. It leaves 3.0 ns of the 13.333 ns period after the 6.0 ns
AHB output budget.

.. code-block:: text

   sign-off record run of commit 95544a8, routed DEF 761b1487, timing/func/slow_1p08V_125C/setup.rpt
                  0.0666    0.0009    0.9046 ^ u_ahb.data_address[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   5   21.6722    0.1102    0.4224    1.3270 ^ u_ahb.data_address[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   1   32.2675    0.2142    0.4077    4.8202 ^ output27133/X (sg13g2_buf_1)
                  0.2142    0.0016    4.8218 ^ ahb_hrdata[17] (out)
                  0.0460    0.0024   14.2274 ^ u_ahb.bias[53]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                           -0.4000   13.8274   clock uncertainty
                            0.0000   13.8274   clock reconvergence pessimism
                           -6.0000    7.8274   output external delay
                                      3.0056   slack (MET)

Sample clock endpoints by unit
------------------------------

The ten worst ``smp_clk`` endpoints, at 0.227 to 0.388 ns, are all step
registers of the tracker's loop filter (``upd_step``), six in channel 2
behind ``update_error[7]`` and four in channel 1 behind ``loop_ki[1]``.

The worst endpoint of each unit shows how close the others follow. Of
48,105 ``smp_clk`` endpoints, 721 have less than 1.0 ns of slack, and
all of them lie in the first twelve rows below. Every one of the 128
read capture bits of the eight 512 x 16 macros is among them.

.. list-table:: Worst ``smp_clk`` endpoint of each unit, slow corner
   :header-rows: 1

   * - unit
     - slack (ns)
     - endpoints under 1.0 ns
     - worst endpoint, start
   * - ``svo_tracker``, loop filter
     - 0.227
     - 178
     - ``upd_step[3]`` from ``update_error[7]``, channel 2 (25 of the
       endpoints are enables of its clock gates)
   * - ``svo_frame_acc``, 512 x 16 read capture
     - 0.399
     - 128
     - ``capture_b[15]`` of channel 0, from its macro
   * - ``svo_frame_acc``, leak and add
     - 0.455
     - 68
     - ``update_saturated`` from ``forward``, channel 0
   * - ``svo_history``, 256 x 64 read
     - 0.598
     - 46
     - ``read_data[8]`` from its macro, channel 1
   * - ``svo_record``
     - 0.649
     - 33
     - drop counter ``drops[1]`` from port ``rec_ready``, channel 2
   * - ``svo_peak``, arrival time
     - 0.653
     - 17
     - ``out_time[30]`` from ``stage_slot[14]``, channel 2
   * - ``svo_input``
     - 0.658
     - 7
     - DC mean ``mean[15]`` from ``mean[1]``, channel 0
   * - ``svo_metric``
     - 0.693
     - 202
     - ``symbol_b[14]`` from ``corr[15]`` of correlator 0, channel 3
   * - ``svo_history``, 256 x 64 macro inputs
     - 0.775
     - 7
     - ``A_DIN[35]`` from ``clear``, channel 2
   * - ``svo_trellis``
     - 0.826
     - 24
     - ``sum[16]`` from the tracker's ``trellis_restart``, channel 3
   * - ``svo_peak``, divider
     - 0.905
     - 3
     - ``divisor[16]`` from ``stage_slot[0]``, channel 1
   * - ``svo_record_mux``
     - 0.906
     - 8
     - ``rec_data[10]`` from channel 2's ``u_record.count[0]``
   * - ``svo_correlator``
     - 1.026
     - 0
     - ``partial[0]`` of correlator 2 from
       ``u_cdc_config.cfg_template[262]``, channel 2
   * - ``svo_channel``
     - 1.408
     - 0
     - ``sample_count[30]`` from ``sample_count[1]``, channel 3
   * - record port outputs
     - 1.786
     - 0
     - ``rec_data[38]`` from ``u_record_mux.rec_data[38]``
   * - ``svo_delay_line``
     - 2.383
     - 0
     - ``line[5]`` from ``clear``, channel 0
   * - ``svo_frame_acc``, 512 x 16 macro inputs
     - 4.492
     - 0
     - ``A_MEN`` from ``stage_valid[6]``, channel 3

In the timing session the read on channel 0 (``capture_b[15]``) has
6.717 ns of SRAM clock to output and no logic. Its macro clock and
capture register part after ``clkbuf_4_6_0_smp_clk`` and arrive at 2.059
ns and 1.815 ns, so 0.164 ns goes to skew after 0.080 ns is returned.
The old worst read, channel 3's ``capture_b[2]``, went from 0.550 to
0.618 ns.

Where the next paths spend their time, from the timing session on the
routed DEF, whose slacks agree with sign-off's within 2 ps:

.. list-table:: Next ``smp_clk`` paths, ns
   :header-rows: 1

   * - unit
     - clock to output
     - logic
     - repair buffers
     - wire
     - setup
     - slack
   * - ``svo_frame_acc``, leak and add
     - 0.407
     - 4.325
     - 1.871
     - 0.184
     - 0.350
     - 0.454
   * - ``svo_history``, 256 x 64 read
     - 5.461 (SRAM)
     - 0.000
     - 0.851
     - 0.217
     - 0.549
     - 0.596
   * - ``svo_record`` (after 3.9 ns outside the block)
     - 
     - 1.766
     - 0.666
     - 0.057
     - 0.339
     - 0.650
   * - ``svo_peak``, arrival time
     - 0.402
     - 4.593
     - 1.489
     - 0.035
     - 0.343
     - 0.652
   * - ``svo_input``
     - 0.471
     - 6.067
     - 0.000
     - 0.019
     - 0.362
     - 0.657
   * - ``svo_metric``
     - 0.425
     - 5.869
     - 0.000
     - 0.023
     - 0.343
     - 0.693
   * - ``svo_trellis``
     - 0.473
     - 5.344
     - 0.521
     - 0.026
     - 0.344
     - 0.825

None of these paths carries a hold buffer. The leak and add path lost
0.67 ns on the same pair of registers (1.123 ns on the old layout), as
its repair buffers grew from 0.77 to 1.87 ns and its logic shrank by
0.43 ns. The worst path into the 256 x 64 macro inputs, from the
channel's ``clear`` register, carries 4.19 ns of repair buffers and one
hold delay cell (``hold30811``, 0.658 ns), and the macro's setup time
lets its data arrive 0.873 ns after the clock edge. The correlator trees
are not near the bound. In the same session the worst path from a delay
line tap through the first carry-save stage (``line[1100]`` to
``partial[0]`` of correlator 2, channel 2) has 1.373 ns of slack with
4.930 ns of logic, and the later stages of the tree keep 3.583 ns.

Hold at the fast corner
-----------------------

The worst hold path now differs by mode. In ``func`` it is a scan chain
link from channel 0's delay line to the tracker of channel 1, which
``shift`` also has at the same slack. In ``shift`` the worst path starts
at a scan input whose budget counts from a reference register clocked
0.118 ns before the capture register. The AHB inputs, worst in both
modes on the old layout, keep 0.100 ns. No hold buffer sits on either
worst path. Hold repair stops at a margin of 0.03 ns, which both clear
by themselves.

.. list-table:: Worst hold paths at the fast corner, ns
   :header-rows: 1

   * - mode
     - path
     - hold buffers on the path
     - slack
   * - ``func``
     - ``g_channel[0]...u_delay_line.line[568]`` to
       ``g_channel[1]...u_tracker.record_lost`` (``SCD``)
     - none
     - 0.065
   * - ``shift``
     - port ``scan_in[9]`` to ``u_cdc_config.cfg_az[6]`` (``SCD``)
     - none (the port buffer ``port_buffer27244`` only)
     - 0.045
   * - ``shift``, worst through a hold buffer
     - port ``scan_en`` to ``u_trellis.sum[3]`` (``SCE``), channel 3
     - ``hold30902`` (``sg13g2_buf_1``, 0.044), after the port buffer
       ``port_buffer27224``
     - 0.076
   * - both, worst sample input
     - port ``smp_data[17]`` to ``g_channel[2].u_channel.in_data[1]``
     - none (the port buffer ``input27106`` is an
       ``sg13g2_dlygate4sd2_1``)
     - 0.088
   * - both, worst of ``fab_clk``
     - port ``ahb_hwdata[11]`` to ``u_ahb.lat_arm_sample[75]``
     - none (the port buffer ``input27067`` only)
     - 0.100
   * - both, worst 512 x 16 input
     - ``u_frame_acc.write_value_b[7]`` to ``u_sram_b.u_macro/B_DIN[7]``,
       channel 0
     - ``hold30869`` (``sg13g2_buf_1``)
     - 0.116
   * - both, worst 256 x 64 input
     - ``u_history.hold_entry[51]`` to the history macro's
       ``A_DIN[51]``, channel 3
     - ``hold31787``, ``hold31961``, ``hold32329`` (``sg13g2_buf_1``)
     - 0.132

.. code-block:: text

   sign-off record run of commit 95544a8, routed DEF 761b1487, timing/func/fast_1p32V_m40C/hold.rpt
   (timing/shift/fast_1p32V_m40C/hold.rpt holds the same lines)
                  0.0389    0.0011    0.7688 ^ g_channel[0].u_channel.u_delay_line.line[568]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   2    7.7061    0.0285    0.1367    0.9055 v g_channel[0].u_channel.u_delay_line.line[568]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                  0.0286    0.0004    0.9059 v g_channel[1].u_channel.u_tracker.record_lost$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                  0.0274    0.0046    0.8945 ^ g_channel[1].u_channel.u_tracker.record_lost$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                            0.0500    0.9445   clock uncertainty
                           -0.0101    0.9344   clock reconvergence pessimism
                           -0.0934    0.8410   library hold time
                                      0.0648   slack (MET)

.. code-block:: text

   sign-off record run of commit 95544a8, routed DEF 761b1487, timing/shift/fast_1p32V_m40C/hold.rpt
                  0.0365    0.0013    0.7947 ^ g_channel[2].u_channel.u_record.entry[60]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                            0.0000    0.7947 v input external delay
   1    5.6666    0.0141    0.0051    0.7997 v scan_in[9] (in)
   1  113.0350    0.0636    0.0649    0.8647 v port_buffer27244/X (sg13g2_buf_4)
                  0.0981    0.0362    0.9008 v u_cdc_config.cfg_az[6]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                  0.0263    0.0054    0.9127 ^ u_cdc_config.cfg_az[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                            0.0500    0.9627   clock uncertainty
                            0.0000    0.9627   clock reconvergence pessimism
                           -0.1071    0.8556   library hold time
                                      0.0452   slack (MET)

The layout holds 1,205 hold buffers. Hold repair in the clock tree and
routing stages names every buffer that it inserts ``hold`` followed by a
number, and the DEF marks them ``SOURCE TIMING``. They were counted in
the routed DEF with ``grep -cE '^\s*- hold[0-9]+ sg13g2_'``, and the
routed netlist gives the same count. The layout logs of the two stages
report 401 and 804 insertions, which add up to the same. Each buffer
was then followed through later hold and repair buffers to the pins it
delays.

.. list-table:: Hold buffers in the layout
   :header-rows: 1

   * - pins delayed
     - buffers
   * - 256 x 64 inputs (``A_DIN``, ``A_ADDR``, ``A_MEN``)
     - 411
   * - 512 x 16 inputs (``B_DIN``, ``B_ADDR``, ``A_ADDR``, ``B_WEN``,
       ``B_MEN``, ``A_REN``, ``A_MEN``)
     - 385
   * - register scan data (``SCD``)
     - 311
   * - register data (``D``)
     - 94
   * - other cell inputs (one scan enable, three logic gates)
     - 4
   * - total
     - 1,205

By cell they are 805 ``sg13g2_buf_1``, 325 ``sg13g2_dlygate4sd3_1``, 44
``sg13g2_dlygate4sd2_1``, 25 ``sg13g2_dlygate4sd1_1``, 4
``sg13g2_buf_2`` and 2 ``sg13g2_buf_4``.

What bounds the clock
---------------------

The sample clock is bounded by the tracker's loop filter, 0.17 ns ahead
of the 512 x 16 read. With the layout as built the design cannot run
faster than about 7.62 ns (131 MHz) at the slow corner, and the read
alone would allow 7.44 ns (134 MHz). For a faster speed grade the
buffering of the loop filter's inputs would be tried first, with a
stronger start register and buffer on the fanout of ``update_error``,
because the same logic kept 1.208 ns on the old layout with 0.22 ns of
repair buffers. The next step is the useful skew that the design plan
allows and the tree does not deliver, with the 512 x 16 macros clocked
about 0.5 ns ahead of the register mean. The macro inputs can give that
up, since their worst setup slack is 4.49 ns. The bound then moves to a
group of single-cycle paths at 0.45 to 0.69 ns of slack (the leak and
add saturation, the 256 x 64 read, the record drop counter behind
``rec_ready``, the peak search's arrival time, the DC mean and the
metric), at about 7.39 ns (135 MHz). The leak and add path carries 1.87
ns of repair buffers, where the same path had 0.77 ns on the old layout.
Going further would take a register in the loop filter's multiply by
``loop_ki``, which costs one cycle of the phase latency (22 of 28 used)
and is safe because ``update_error`` changes only at a stripe, many
cycles apart. The 3.9 ns budget of ``rec_ready`` leaves 1.8 ns of logic
into the record queue, so it would have to be agreed again with the
servo controller, or the drop count taken a cycle later. The correlator
trees keep more than 1.0 ns and would not be the first to fail.

Sources
-------

Nothing was rebuilt for this record. Every figure of the new layout
comes from the routed DEF ``build/pnr/final.def`` with sha256
761b1487641c234a and from sign-off's reports on it. The tables and the
timing sessions were first taken from the sign-off run of this DEF at
commit 045ff92, whose reports were lost before it ended
(:doc:`signoff-4`). The record run at commit 95544a8 built the same DEF
byte for byte, and its reports hold each of the 39 report lines quoted
above character for character, the same 721 setup endpoints under 1.0
ns at the slow corner, and the same clock tree log lines and hold
buffer count. The figures of the layout of commit 3825674 come from the
earlier version of this record and :doc:`signoff-3`.

.. list-table::
   :header-rows: 1

   * - figures
     - source
   * - slacks, clock arrivals, clock to output, setup, hold, uncertainty
       of the worst paths, and the ten worst endpoints
     - sign-off's ``timing/func/slow_1p08V_125C/setup.rpt`` and
       ``timing/{func,shift}/fast_1p32V_m40C/hold.rpt``
   * - slack of every endpoint, grouped by unit, and sink arrivals
     - sign-off's ``sta.tsv`` of the same corners, with units taken from
       the instance names and clock gates named by the first register
       they clock
   * - logic, repair buffer and wire split, the next paths, the paths
       inside the correlator trees, the same paths on both layouts
     - timing session on each routed DEF (761b1487 and 02f48cee), with
       the sign-off output of that layout
   * - clock tree depth, latency and repair counts, cell counts
     - ``build/pnr/7_cts.log`` and ``8_route.log`` of the flow runs that
       built each DEF, and the summary of their synthesis
   * - hold buffer count
     - ``grep`` on the routed DEF and netlist
   * - hold buffer classes and cells
     - walk of the routed DEF in the timing session

The timing session ran in the layout tool (``$(PNR_RUN)`` with
``$(PNR_ENV)``), one session per mode and corner (``func`` slow,
``func`` fast, ``shift`` fast) and one more in ``func`` slow on the
old DEF. Each read the Liberty files that sign-off listed for the
corner, the corner's SPEF from that run's output, and the
``effective.sdc`` that sign-off's timer wrote for that mode and corner,
so that every port budget counts from the same reference register. It
reproduced sign-off's setup on register and macro paths within 2 ps and
every hold path above within 1 ps. On output ports it takes the
reference register's clock early, where sign-off takes it late, and it
gave 2.943 ns on ``ahb_hrdata[17]`` and 1.644 ns on ``rec_data[38]``.
Sign-off's figures stand in the tables above.

Not checked: the typical corner, setup in ``shift`` (sign-off reports
20.154 ns of slack at the slow corner), minimum pulse width and the
electrical limits. The deeper clock tree is traced to the builder's
choice of topology at the top of the tree, but why it chose so was not
found, nor the cause of the heavier buffering on the loop filter. The speeds in the
last section are reasoned from these paths and were not run.
