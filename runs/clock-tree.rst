Sample clock tree of release 1.1
================================

Release 1.0 left the sample clock tree to the builder, which put a root
buffer at the port and buffered every H-tree level, so its registers
sat 10 to 13 buffers deep and were reached after 1.794 to 2.122 ns at
the slow corner. The clock tree stage now builds a trunk from the port
to the centre of each part of the L, a buffer behind every clock gate,
and lets the builder add only the branches in between. This record
keeps every attempt that decided the structure, the cause of the size-1
repair cells that cost release 1.0 its margin, and the check that the
tree keeps its shape across a small netlist change.

Attempts at the clock tree stage
--------------------------------

Each attempt was judged on the clock tree stage's database with the
placement's wires: arrivals from ``make clock-report`` (slow corner, no
derate), clock power from ``make tree-power`` (typical corner, the
workload activity of the release 1.0 sign-off run read by pin name) and
the worst clock pin slew at the typical corner, against sign-off's limit
of 150 ps. On the stock tree of release 1.0 this estimate gives 37.8 mW
of clock power where sign-off gave 36.3 mW. Attempts A to F ran on the
netlist of release 1.0 (3,304 gates), G and H on the netlist with at
most eight registers to a gate (2,469 gates).

.. list-table:: Sample clock tree at the clock tree stage, slow corner, ns
   :header-rows: 1

   * - attempt
     - earliest, mean, latest
     - skew
     - clock power estimate (mW)
     - outcome
   * - A: a buffer at the port and one at each part's centre, builder on
       the three taps only
     - 1.596, 1.743, 2.605
     - 1.010
     - 
     - failed: the nets behind gates get no buffer, and gates whose
       registers lie apart reach them with slews of 2 to 3 ns
   * - B: four trunk buffers a part, trees behind gates spanning 100 um
       or more built with the taps in one call
     - 1.635, 1.793, 2.693
     - 1.057
     - 
     - failed: branches are not balanced against the trees behind gates
   * - C: as B, trees behind gates built first
     - 1.889, 2.039, 2.176
     - 0.288
     - 
     - balanced, but four trunk segments take 0.75 ns to the tap
   * - D: as C with three trunk buffers (two segments)
     - 1.788, 1.938, 2.066
     - 0.278
     - 39.9
     - the trunk on default wires still takes 0.71 ns
   * - E: as D, trunk at twice the width and spacing on Metal4 and Metal5
     - 1.517, 1.688, 1.824
     - 0.308
     - 44.1
     - faster trunk (0.43 to 0.52 ns to the tap); the builder chose
       ``sg13g2_buf_16`` for most branches
   * - F: as E, branches held to ``sg13g2_buf_4`` to ``sg13g2_buf_16``
     - 1.520, 1.647, 1.755
     - 0.235
     - 41.0
     - failed: gates that drive their registers directly reach 0.178 ns
       of slew at the typical corner
   * - G: 2,469 gates, a builder tree behind every gate
     - 1.609, 1.759, 1.909
     - 0.301
     - 43.0
     - the builder puts two buffers behind every gate
   * - H: 2,469 gates, one ``sg13g2_buf_4`` at the centre of each gate's
       registers (a tree where they span 200 um or more), branches held
       to ``sg13g2_buf_2`` to ``sg13g2_buf_8``
     - 1.564, 1.667, 1.801
     - 0.237
     - 31.6
     - taken; worst clock pin slew 0.080 ns at the typical corner

Attempt H is the flow's clock tree stage at commit 670477b. Routed and
extracted, its tree is deeper than at the clock tree stage, because
repair and routing add load, and the sign-off check run of the routed
layout (``signoff run --only slack,clocks,electrical,power,goals``)
passed slack, clocks, electrical and power and failed two goals:

.. code-block:: text

   sign-off check run of the layout of commit 670477b (routed DEF 21bcf96e)
   PASS  electrical   19 of 19 items passed, 189 s
   PASS  slack        42 of 42 items passed, 191 s
   PASS  power        4 of 4 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 457 s
           fail clock_power_mw: 33.181 (at most 30)
           fail power_mw: 85.269 (at most 83)
   figures: power_mw=85.269 period_ns=7.843 setup_slack_ns=0.5326 hold_slack_ns=0.017007

One more routed attempt split the southwest quadrant, the part that
arrives last, into a north and a south half with a trunk each. The mean
fell to 1.570 ns, but the south half (911 loads) was reached far
earlier than the rest, and the skew rose to 0.509 ns (earliest 1.299,
latest 1.809 ns, clock report on the routed layout). It was not taken.

.. list-table:: Routed layouts, slow corner (clock report on the extracted wires)
   :header-rows: 1

   * - layout
     - earliest, mean, latest (ns)
     - skew (ns)
     - buffers
   * - release 1.0 (commit 95544a8, sign-off SPEF)
     - 1.794, 1.906, 2.122
     - 0.328
     - 4,526
   * - three trunks, commit 670477b
     - 1.554, 1.724, 1.881
     - 0.327
     - 4,041
   * - four trunks (not taken)
     - 1.299, 1.570, 1.809
     - 0.509
     - 4,137
   * - three trunks, commit 670477b, sign-off SPEF of its record run
     - 1.656, 1.818, 1.972
     - 0.315
     - 4,041

By part of the L on the layout of commit 670477b the northwest arm's
registers are reached after 1.650 ns on average, the southeast arm's
after 1.686 ns and the southwest quadrant's after 1.801 ns. On
sign-off's parasitics the whole tree comes 0.09 ns later (record run,
:doc:`signoff-6`). The skew
aim of 0.25 ns and the latest arrival aim of 1.70 ns are therefore
missed by the southwest quadrant, whose loads spread over the whole
quadrant, and by the levels that the builder adds to balance its
branches. Delaying the two arms to the quadrant would meet the skew aim
and move the latest arrival further from its aim. Both stay open.

Repair cells of size 1
----------------------

On the layout of release 1.0 three size-1 cells on the fanout of
``update_error[7]`` took 0.86 ns and the leak and add path carried 1.87
ns of repair buffers. The cells (``rebuffer12586``, ``rebuffer12588``
and others) are put in by the electrical repair of the placement stage,
which sizes for slew and load alone, and they stand in
``6_place.def``. The setup repair of the clock tree stage aimed at a
margin of 0 ns. It sizes all cells together for slack and area, so it
left these cells at size 1 wherever the path met that margin with the
placement's wires, and on release 1.0 it sized 2,922 other cells down
(``RSZ-0051``). Routing and extraction then took 0.17 ns more, which
left 0.227 ns at sign-off.

The margin was tried on the tree of attempt F, with the netlist of
release 1.0, so that only the repair changed:

.. list-table:: Setup repair of the clock tree stage, slow corner, placement's wires, ns
   :header-rows: 1

   * - margin
     - ``smp_clk`` WNS
     - ``update_error[7]`` path, channel 2
     - leak and add path, channel 0
     - cells sized down
   * - 0
     - 0.251
     - 0.469 (``inv_1``, ``inv_2``, ``buf_1``)
     - 0.566
     - 4,199
   * - 0.3
     - 0.331
     - 0.872 (``inv_2``, ``buf_1``)
     - 0.963 (``buf_1`` driving 106 fF)
     - 2,686
   * - 0.3, no cell sized down
     - 0.331
     - 0.736
     - 0.880
     - 0
   * - 0.6
     - 0.331
     - 0.973 (``inv_2``)
     - 1.100
     - 2,640

The worst path at 0.331 ns is the 512x16 read, whose slack is set by
the macro clock against the capture register's and which no repair
changes. The margin is now 0.6 ns: the 0.45 ns that the release aims at
plus the 0.165 ns that the layout of release 1.0 lost between the clock
tree stage (0.392 ns) and sign-off (0.227 ns). On the layout of commit
670477b, timed on the extracted wires, the ``update_error[7]`` path of
channel 2 keeps 1.013 ns with a ``sg13g2_sdfrbpq_2`` start register and
three ``sg13g2_inv_1`` (0.50 ns), and the leak and add path of channel
0 keeps 1.346 ns. The sample clock's worst path is the 512x16 read of
channel 0 at 0.533 ns at sign-off, where the macro clock arrives 0.18
ns after that of its capture register.

Shape across two netlists
-------------------------

The RTL frozen at e0e0a54 and the RTL of release 1.0 (66967d8) differ
in one parameter. Both were synthesized with the settings of commit
670477b and laid out to the clock tree stage, the first in a scratch
checkout with ``rtl/`` taken from e0e0a54, and ``make clock-tree-levels``
and ``make clock-report`` were run on each clock tree stage database.

.. list-table:: Sample clock tree at the clock tree stage, slow corner, placement's wires
   :header-rows: 1

   * - RTL
     - buffer depth of the registers
     - registers at depth 9, 10, 11
     - earliest, mean, latest (ns)
     - skew (ns)
   * - e0e0a54
     - 5 to 11
     - 15,622, 4,871, 193
     - 1.536, 1.639, 1.745
     - 0.208
   * - 66967d8
     - 5 to 11
     - 4,230, 11,961, 4,885
     - 1.578, 1.766, 1.955
     - 0.377

The trunk is the same on both (three buffers a part, with taps at
centres that lie within 190 um of each other), and so are the depth
ranges. The
builder's branches below the taps differ: most registers sit one level
deeper on the netlist of release 1.0, and the mean insertion delays
differ by 0.127 ns, against the 0.1 ns that the release asks for. On
release 1.0 the same pair differed by two to four levels (path depth 7
to 9 against 9 to 13) and by 0.30 ns at sign-off. The bound on the mean
is missed and stands in the pending list. Fixing the number of branch
levels below each tap, which the builder does not offer, would be the
next step.

Not run
-------

Useful skew on the macros was not tried (see the plan's clock
distribution section). The estimates of clock power at the clock tree
stage read the activity of the release 1.0 netlist, whose clock gates
are named otherwise than those of the netlist with eight registers to
a gate, so the gates' outputs of attempts G and H take their activity
partly from the clock. Only sign-off's figures count.
