Layout at the 140 MHz grade
===========================

Release 1.2 signs the block off with ``smp_clk`` at 7.142 ns. The plan
(section Speed grade of 140 MHz) derived it from the release 1.1
layout timed at the new period: the 512x16 reads failed by 0.102 ns
and 129 endpoints kept less than 0.2 ns. Four layouts followed, each
with one change that the one before it called for. Each was judged by
the sign-off command's ``slack``, ``electrical``, ``power`` and
``clocks`` groups (check runs of about ten minutes), the last also by
``routing`` and ``antenna``. The RTL, the bench and the outline are
those of release 1.1, and every layout has the die of side 2842.56 um.

.. list-table:: Layouts at 7.142 ns, sign-off check runs
   :header-rows: 1

   * - layout
     - change
     - ``smp_clk`` setup, slow (ns)
     - hold, fast (ns)
     - power / clock power (mW)
     - what failed
   * - A (commit 8f2f0ad, DEF 244bd735)
     - period alone
     - -0.116, 3 endpoints
     - +0.045
     - not measured
     - setup; one 256x64 output pin at 65.58 fF against 64; the
       workload ran at 7.843 ns, so power was refused
   * - B (DEF of the flow with the lead)
     - read clock lead of 0.35 ns, workload at 7.142 ns
     - +0.295
     - +0.038
     - 81.68 / 26.64
     - a register output at 306 fF against 300
   * - C
     - B with 20% of the capacitance limits kept on global routes
     - +0.146
     - +0.042
     - 81.71 / 26.65
     - ``smp_valid[3]`` meets logic with no buffer
   * - D (commit f7c624d, DEF 42e41c0a)
     - C with port buffers restored after repair
     - +0.213
     - +0.045
     - 81.71 / 26.65
     - nothing

Layout A
--------

With the period alone, the flow ended at +0.043 ns by its own
extraction, and sign-off found three endpoints short. The worst runs
from the read crossing's channel select through the multiplexer of the
four channels' history data, where two size-1 inverters that repair
had added drive 199 fF and 182 fF of wire:

.. code-block:: text

   2  260.8799    0.6901    0.6128    4.2030 v rebuffer13700/Y (sg13g2_inv_2)
   1  199.0127    1.2477    0.9853    6.7533 ^ rebuffer14230/Y (sg13g2_inv_1)
   1  182.2012    1.1143    1.5549    8.3082 v rebuffer14231/Y (sg13g2_inv_1)
                                      -0.1164   slack (VIOLATED)

The repair at the clock tree stage had aimed at a margin of 0.6 ns,
ended at -0.002 ns (``RSZ-0062``) and went by the worst end, the
512x16 reads, which no cell change can help. Those reads were the
cause named in the plan, so the lead came first.

Layouts B and C
---------------

The read clock lead moved every read clock's buffer up its branch
(``macro clocks: 8 read clock branches moved up``), and the flow's
slack after the tree rose from -0.002 to +0.273 ns. Sign-off's setup
came to +0.295 ns, and the power at 140 MHz to 81.68 mW with 26.64 mW
in the clock network. A register output of channel 0's accumulator
(``write_value_a[10]``) read 306 fF at sign-off where the router's own
extraction gave 274 fF, 12% more, and global-route repair had kept
only 10% in hand. Layout C keeps 20%. That cleared the load, but
setup repair then removed the input buffer of ``smp_valid[3]`` to win
time (``RSZ-0059 Removed 378 buffers`` on the global routes), and the
port met an ``sg13g2_and2_2`` directly. Its setup also fell to +0.146
ns, on the same read crossing path as in layout A.

Layout D
--------

After the hold repair of the clock tree and global-route stages, every
port whose net now reaches logic gets a new buffer
(``port buffers: smp_valid[3] had none``). The check run passed every
group it ran: setup +0.213 ns, hold +0.045 ns in both modes, power
81.71 mW with 26.65 mW of clock, no router violation and no antenna
fault. The record run of commit 264dbae rebuilt the same DEF
(:doc:`signoff-8`).

.. list-table:: Flow slack of ``smp_clk`` at each stage, slow corner, ns
   :header-rows: 1

   * - stage
     - release 1.1 at 7.843 ns
     - A
     - B
     - C
     - D
   * - clock tree, before repair
     - +0.352
     - -0.035
     - +0.178
     - +0.178
     - +0.178
   * - clock tree, repaired
     - +0.645
     - -0.002
     - +0.273
     - +0.273
     - +0.273
   * - global routes
     - +0.175
     - -0.805
     - -0.236
     - -0.236
     - -0.236
   * - global routes, repaired
     - +0.497
     - -0.028
     - +0.273
     - +0.227
     - +0.227
   * - routed, extracted
     - +0.611
     - +0.043
     - +0.293
     - +0.243
     - +0.249
   * - sign-off
     - +0.599
     - -0.116
     - +0.295
     - +0.146
     - +0.213

Endpoints of layout D
---------------------

``make endpoint-split`` with sign-off's parasitics of layout D lists
207 endpoints under 0.6 ns in nine groups. The reads keep +0.308 ns,
and the loop filter is the worst group.

.. list-table:: Sample clock endpoints under 0.6 ns, layout D, slow corner, ns
   :header-rows: 1

   * - group
     - endpoints
     - worst slack
     - logic (cells)
     - repair buffers (cells)
     - skew
   * - loop filter (``u_tracker.upd_step``)
     - 47
     - +0.212
     - 5.641 (34)
     - 0.093 (1)
     - -0.103
   * - read crossing (``u_cdc_read.hold_data``)
     - 3
     - +0.225
     - 1.330 (11)
     - 4.092 (6)
     - -0.052
   * - correlator of channel 1 (``g_correlator[1].partial``)
     - 4
     - +0.245
     - 4.173 (21)
     - 1.299 (3)
     - -0.267
   * - 256x64 read (``u_history.read_data``)
     - 28
     - +0.293
     - 0
     - 0.357 (4)
     - -0.163
   * - 512x16 read, azimuth A (``capture_a``)
     - 56
     - +0.308
     - 0
     - 0
     - +0.428
   * - 512x16 read, azimuth B (``capture_b``)
     - 64
     - +0.331
     - 0
     - 0
     - +0.446
   * - accumulate (``u_frame_acc.write_value_a``)
     - 3
     - +0.390
     - 5.226 (26)
     - 0.243 (1)
     - -0.145
   * - DC mean (``u_input.mean``)
     - 1
     - +0.541
     - 5.307 (35)
     - 0
     - -0.290
   * - trellis (``u_trellis.difference``)
     - 1
     - +0.562
     - 5.133 (30)
     - 0.137 (2)
     - -0.315

In layout B the worst path was a read of channel 2 (+0.295 ns), so
every other group ended above the reads there. With 20% of the
capacitance limits kept (layouts C and D), global-route repair spends
its buffers differently, and the loop filter and the read crossing end
below the reads. The read crossing's path is mostly repair buffers on
a wire that runs from the southwest quadrant to the channels and back,
and it was the worst path of layouts A and C.

Read clocks
-----------

The clock report on the same parasitics puts the eight read clock pins
at 1.105 to 1.456 ns at the slow corner (no derate), 0.44 to 0.79 ns
before the registers' mean of 1.899 ns, where release 1.1 had 1.534 to
1.822 ns. The write clock pins stay within 0.14 ns of the mean. The
time from a write clock edge to the next read clock edge of the same
macro is therefore the period less 0.46 to 0.74 ns: 6.405 ns at worst
(channel 3, macro A), where release 1.1 had 7.509 ns at 7.843 ns. The
kit's Liberty model of the macro gives no figure to hold this against.

Both sides of the lead were timed at both corners on the same
parasitics (``make read-port-paths``, one corner a run). The read side
runs from the macro's outputs to its capture registers, and the launch
side from the registers to the read port's address, enable and
select pins.

.. list-table:: 512x16 read ports of layout D, worst slack over the eight macros, ns
   :header-rows: 1

   * - corner
     - read, setup
     - read, hold
     - inputs, setup
     - inputs, hold
   * - slow
     - +0.308 (channel 2, macro A)
     - +5.196
     - +3.070
     - +0.544
   * - fast
     - +4.466
     - +1.863
     - +5.465
     - +0.200

The inputs keep more than 3 ns of setup after giving up the lead, and
their hold at the fast corner is smallest on channel 2 (+0.200 ns).
The read data reach their capture registers at
least 1.86 ns after the hold window.

Not run
-------

These check runs left out DRC, LVS, the bench, gate simulation,
equivalence and IR drop, which the record run covers. The loop filter
at +0.212 ns bounds the grade, so the block would not sign off much
faster without the RTL changes that the plan holds in reserve.
