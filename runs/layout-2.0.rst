Layouts of the 256x32 derivative
================================

The first layouts of release 2.0, the part with each frame accumulator
on two ``RM_IHPSG13_2P_256x32_c2_bm_bist``, built from the netlist of
commit 82eff36 (122,061 cells, 22,970 registers) with the macro column
of the plan (section The 256x32 derivative). Every layout routed with
no router or antenna marker. They differ in the placement guides of the
read crossing and in the clock tree. Each was timed by the flow after
routing; the first was also signed off with the release bars, and the
clock power of each was taken from its clock tree stage with the
switching activity of that sign-off run (``make tree-power``), which
read 30.38 mW where sign-off read 30.05 mW on the same layout.

Placement guides
----------------

Without guides the worst path at placement was the read crossing's
channel select, -0.653 ns (TNS -5.98 ns), from ``u_cdc_read.channel``
through a22oi cells beside the history data of both arms back to
``hold_data``, as in release 1.2. With the crossing's sample-side
registers and its answer multiplexer (482 cells, found by tracing the
answer registers' data inputs back to registers) guided into a square
at the inner corner of the L, and each history's 64 read data registers
guided along its macro's pins, the worst path at placement was
-0.359 ns on ``rec_ready``, TNS -8.99 ns. The plan's review (case D-4)
then moved the square to (1,000, 1,000) um on the diagonal of the
south-west quadrant, which gave -0.139 ns and TNS -2.56 ns. Every later
layout keeps that placement.

.. list-table:: Worst setup at placement, slow corner
   :header-rows: 1

   * - guides
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - none
     - -0.653
     - -5.98
     - ``u_cdc_read.channel[1]`` to ``hold_data[32]``
   * - at the notch corner
     - -0.359
     - -8.99
     - ``rec_ready`` to channel 2's ``drops[6]``
   * - at (1,000, 1,000) um
     - -0.139
     - -2.56
     -

Clock tree
----------

The first layout (A1) had no read clock lead, the arm balancing of the
plan and a ``sg13g2_buf_2`` behind each of the 379 gates whose registers
lie within 60 um. The arms' mean arrivals came within 0.07 ns of each
other without a delay buffer. Sign-off with the release bars failed
three items:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer14694/A 2.55 ns (at most 2.507), _102960_/Y 2.546 ns (at most 2.507)
   FAIL  goals        9 of 10 items passed
           fail clock_power_mw: 30.046 (at most 28)
   ERROR record       runs/signoff.csv has no row for chert_svo-256x32

Setup kept +0.068 ns at the slow corner, from channel 0's capture
register ``capture_a[1]`` (a ``sg13g2_sdfrbpq_1`` driving 281 fF at
1.77 ns of slew across the accumulator channel) to ``write_value_a[15]``.
The slew misses came from an o21ai_1 on a 204 um net that repair on
the global routes had passed with 10% of the limit in hand, so that
margin is now 20%, as for capacitance. Total power was 84.08 mW, with
1.94 mW in the macros (3.81 mW in release 1.3).

The clock network took 2.1 mW more than in release 1.3 (27.98 mW). By
cell, the 256x32 layout carried 723 ``sg13g2_buf_16`` in the trees
behind the gates, where release 1.3 had 385, although those trees are
built from a list of ``sg13g2_buf_2`` and ``sg13g2_buf_4``: the builder
takes the larger cell for their roots and leaves. The gates whose
registers lie 200 um or more apart, which get such a tree, grew from 213
to 297. The bits of a bank span its 703 um pin edge, and the guide holds
the history read data registers along the 785 um pin edge of their
macro, which can spread the registers of one gate; which gates gained a
tree was not listed.

.. list-table:: Clock tree attempts (clock power at the clock tree stage with the A1 activity; arrivals at the slow corner on the routed wires)
   :header-rows: 1

   * - attempt
     - change
     - clock buffers
     - clock power (mW)
     - registers min / mean / max (ns)
     - macro pins (ns)
     - setup / hold after routing (ns)
   * - A1
     - as above
     - 4,337
     - 30.38 (sign-off 30.05)
     - 1.949 / 2.119 / 2.298 (sign-off parasitics)
     - 1.881 to 2.024
     - +0.372 / +0.076 (sign-off +0.068 / +0.055)
   * - A3
     - no ``sg13g2_buf_8`` or ``sg13g2_buf_16`` in the trees behind
       gates, macro clock pins delayed to their arm's mean (16
       ``sg13g2_buf_2``)
     - 4,058
     - 28.65
     - 1.858 / 2.011 / 2.213
     - 2.017 to 2.101
     - +0.676 / +0.073
   * - A4
     - A3 with a tree only behind gates whose registers lie 300 um or
       more apart (133 in place of 297), and ``sg13g2_buf_4`` behind
       every other gate
     -
     - 30.01
     -
     -
     - +0.575 / +0.073
   * - A5
     - A4 with the 200 um bound again and no macro delay buffers
     -
     - 30.25
     -
     -
     - +0.702 / +0.075
   * - A6a
     - A3 with the builder's skew limit at 0.3 ns in place of 0.2 ns
     -
     - 28.52
     -
     -
     - +0.690 / +0.067
   * - A6b
     - A3 with the builder's slew aim at 140 ps in place of 125 ps
       (load ratio 1.0)
     - 3,818
     - 27.65
     - 1.860 / 2.002 / 2.149
     - 1.934 to 2.087
     - +0.590 / +0.067

The plan expected a ``sg13g2_buf_2`` behind a gate to take about half
the internal energy of a ``sg13g2_buf_4``. On A1's sign-off the 1,430
``sg13g2_buf_2`` of the clock network took 2.08 uW of internal power
each and the 2,538 ``sg13g2_buf_4`` 2.00 uW, so the smaller cell saves
nothing there. A4 and A5 show that the cost of the tree lies in the
branches above the gates: with single buffers over wider clusters (A4)
or without the smaller gate buffers (A5) the gates' subtrees differ more
in delay, the builder balances the branches above them with 170 to 195
more buffers, and the clock power rises by 1.4 to 1.6 mW. A3's gate
buffers are therefore kept as they were. The slew aim (A6b) gave the
largest single saving: each branch buffer drives more, the main
branches fell from 1,406 to 1,265 buffers, and the worst register clock
pin reached 0.102 ns at the typical corner against sign-off's 0.150 ns.
The skew limit (A6a) saved 0.13 mW at more skew and was not taken.

A6b (commit cf1691e) had a skew over the ``smp_clk`` registers and
macro clock pins of 0.289 ns and a latest arrival of 2.149 ns on the
flow's extraction (0.356 and 2.305 ns on sign-off's parasitics),
against the project's aims of 0.25 ns and 1.70 ns, and 27.65 mW of
clock power at the clock tree stage (27.35 mW at sign-off) against the
aim of 27.0 mW and the goal of 28.0 mW. Its slew aim was changed once
more below, after the spare groups moved.

Limits on the extracted wires
-----------------------------

A6b's first sign-off run with the release bars had its clock power at
27.35 mW and 81.40 mW in all, and failed one item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_channel[0].u_channel.u_frame_acc.write_value_a[1]$_DFFE_PP0P_/Q 328.6 fF (at most 300)

The register, a ``sg13g2_sdfrbpq_1`` at (401, 1625) um below channel
0's column, drove 1,983 um of wire round bank 1 to a hold buffer at the
bank's pins in the accumulator channel. Repair on the global routes had
kept it under its 240 fF target, and the detailed route went further
round the macro. Sign-off takes the extracted capacitance times 1.12 at
the slow corner. A repair on the extracted wires after detailed routing
(``repair_routed_timing``), asked for the limits with 20% in hand, did
not act, because it repairs only pins over their limits, and none was
over on the flow's nominal extraction. The stage now holds the outputs
of every ``sg13g2_sdfrbpq_1`` to 254 fF (300 fF / 1.12, less 5%) before
that repair: three pins were over, 11 buffers were put in and 103 hold
buffers, and sign-off's electrical check passed on the result (commit
45b8d92, routed DEF sha256 566b3887).

Spare groups and the slew aim
-----------------------------

The project checks of that layout found the spare report failing: four
cells of the first revision had no free spare within 200 um (channel
3's two NOR2 at 202 and 206 um, two status synchronizer flip-flops at
252 and 256 um). The record queue groups now stand at each channel's
drop counter and each bus group holds eight flip-flops, and the report
passes (plan, section The 256x32 derivative). The route check also
failed, on the new report line of the repair stage, which it now reads.

Moving 24 spare cells and adding four flip-flops changed the builder's
tree: the main branches grew from 1,265 to 1,614 buffers and the clock
power at the tree stage from 27.65 to 28.73 mW, over the goal. The
builder's leaves drive eight pins at most whatever the slew aim, so the
aim acts on the branches above them and on how far the builder goes to
balance them, and its effect is not monotonic:

.. list-table:: Slew aim with the spare groups of release 2.0 (clock tree stage, A1 activity)
   :header-rows: 1

   * - load ratio (aim at the slow corner)
     - main branch buffers
     - clock power (mW)
     - worst register clock pin, typical (ns)
     - setup / hold after routing (ns)
   * - 1.0 (156 ps)
     - 1,614
     - 28.73
     - 0.100
     - +0.653 / +0.079
   * - 1.1 (172 ps)
     - 1,286
     - 27.47
     - 0.107
     - +0.616 / +0.088
   * - 1.2 (187 ps)
     - 1,544
     - 28.25
     - 0.106
     - +0.657 / +0.063

The layout with 1.1 is the layout of release 2.0 (commit ffbbea4, routed
DEF sha256 44b1a7c8). The spread of these figures is as large as the
goal's margin, so a later change anywhere in the placement can move the
clock power across the goal, and the clock power is to be checked on
every new layout.

Not run
-------

The attempts after A1 were not signed off: their clock power is the
clock tree stage's estimate with A1's activity, and their arrivals come
from the flow's extraction. A2, the first run of the macro clock delay,
stopped at the tied BIST clock pins, which the stage now skips, and is
not listed. The tree was not tried with larger branch cells, which the
clock power goal leaves no room for (``runs/clock-tree.rst``).
