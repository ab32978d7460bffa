Sample clock tree of release 1.1
================================

Release 1.0 left the sample clock tree to the builder, which put a root
buffer at the port and buffered every H-tree level, so its registers
sat 10 to 13 buffers deep and were reached after 1.794 to 2.122 ns at
the slow corner. The clock tree stage now builds a trunk from the port
to the centre of each part of the L, a buffer behind every clock gate,
and lets the builder add only the branches in between. This record
keeps every attempt that decided the structure, the second round that
took back the clock power and mended the 512x16 read clock, the cause of
the size-1 repair cells that cost release 1.0 its margin, and the check
that the tree keeps its shape across a small netlist change.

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

Second round: clock power and the read clock
--------------------------------------------

The layout of commit 670477b missed the two power goals (33.18 and
85.27 mW). Sign-off's power instances of its record run split the
33.18 mW of the clock network as follows: the builder's branches below
the three taps 20.29 mW (1,336 buffers, 773 of them ``sg13g2_buf_8``
at 15.37 mW), the clock gates of both clocks 6.02 mW, the buffers
behind the gates 3.63 mW, the trees behind 223 gates 1.97 mW (937
buffers, whose leaves the builder made ``sg13g2_buf_16`` although the
cell list stopped at ``sg13g2_buf_4``), the fabric clock's tree 0.86
mW and the trunk 0.41 mW. The branches switch every cycle, and by the typical Liberty a
``sg13g2_buf_8`` takes 0.036 pJ a transition inside the cell against
0.018 pJ for a ``sg13g2_buf_4``, so at 127.5 MHz a branch buffer of the
larger size costs about 4.7 uW more before its load. The branches'
leaves aimed at a slew of 83.6 ps at the registers (``LPN-0154``), and
sign-off measured at most 72 ps at the typical corner against its limit
of 150 ps.

Each attempt below changed one thing against the one it names and was
judged at the clock tree stage as in the first round, but with the
workload activity of the release run of commit c49a8d0 (the same
netlist), so the estimates are comparable with sign-off's 33.18 mW; on
the layout of commit 670477b the estimate reads 34.29 mW. Slack is the
flow's at the end of the clock tree stage. The clock tree stage of
commit 670477b, rebuilt from the same inputs (its DEF equal to the
flow's), reads 1.578, 1.766 and 1.955 ns with a skew of 0.377 ns in
the clock report. These differ from the figures of attempt H in the
first table, which could not be repeated from the committed flow.

.. list-table:: Sample clock tree at the clock tree stage, slow corner, second round
   :header-rows: 1

   * - attempt
     - earliest, mean, latest (ns)
     - skew (ns)
     - clock power estimate (mW)
     - ``smp_clk`` WNS (ns)
     - worst clock pin slew, typical (ns)
     - outcome
   * - H, rebuilt (commit 670477b)
     - 1.578, 1.766, 1.955
     - 0.377
     - 34.29
     - +0.510
     - 0.083
     - reference
   * - I: H with branches of ``sg13g2_buf_2`` and ``sg13g2_buf_4``
     - 1.851, 1.962, 2.107
     - 0.257
     - 29.49
     - +0.442
     - 0.083
     - main branches 21.47 to 16.99 mW, 0.2 ns later
   * - J: H with the slew aim eased to 125 ps (load ratio 0.9)
     - 1.552, 1.717, 1.974
     - 0.422
     - 31.49
     - +0.529
     - 0.086
     - fewer buffers, more skew
   * - K: I and J
     - 1.807, 1.979, 2.121
     - 0.314
     - 27.71
     - +0.484
     - 0.094
     - both savings add up
   * - L: K with the trees behind gates ending in ``sg13g2_buf_4``
     - 1.792, 1.889, 2.026
     - 0.234
     - 27.61
     - +0.506
     - 0.106
     - taken
   * - M: K with ``sg13g2_buf_2`` behind each gate
     - 1.787, 1.991, 2.215
     - 0.428
     - 27.14
     - +0.484
     - 0.144
     - rejected: 0.144 ns of slew leaves 6 ps to the limit
   * - N: K with every branch leaf a ``sg13g2_buf_4``
     - 1.713, 1.900, 2.095
     - 0.383
     - 28.88
     - +0.433
     - 0.083
     - rejected: more buffers
   * - O: L with ``-useful_skew 0.3``
     - as L
     - as L
     - as L
     - as L
     - as L
     - no change: the builder found no skew that pays (``CTS-0911``)

Attempt L, routed, passed slack, clocks, electrical and power in a
sign-off check run (``signoff run --only
slack,clocks,electrical,power,goals``) at 78.54 mW with 26.58 mW in
the clock network, and failed the setup goal: the 512x16 read of
channel 0 kept +0.441 ns against +0.45. Its macro clock pin arrived
at 2.079 ns (late, slow corner) and its capture register at 1.866 ns
(early, next cycle), so the read lost 0.21 ns to the clock. At the
clock tree stage the same macro was reached 0.10 ns before the
register, nominally. The builder balances nominal arrivals and hangs
each macro at the end of a branch of its own, two buffers below the
branch that feeds its capture registers, and the 5% derates, early on
the capture side and late on the launch side, count on every buffer
after the two paths part.

.. list-table:: The 512x16 read clock, at the clock tree stage and routed
   :header-rows: 1

   * - attempt
     - ``smp_clk`` WNS, clock tree stage / routed, flow (ns)
     - worst clock pin slew, typical (ns)
     - skew, routed, flow extraction (ns)
     - outcome
   * - L
     - +0.506 / +0.452
     - 0.106
     - 0.367
     - reference
   * - P: L, each read clock pin joins the leaf net of its capture
       registers that has the fewest loads
     - +0.351 / +0.283
     - 0.144
     - 0.361
     - rejected: the chosen leaf lay far from the macro, whose pin
       then came later
   * - Q: L, the read clock pin moves up its branch to the first net
       that the clock reaches no later than the capture registers,
       nominally
     - as L
     - as L
     - as L
     - no change: nominally every macro came first
   * - R: Q with late arrival at the macro against early arrival at
       the capture registers
     - +0.605 / +0.570
     - 0.146
     - 0.376
     - read mended, but the macro pins hung on long branch nets
   * - S: R, the buffer beside the macro stays and its input moves up
       (a buffer of its own where the macro shared its net)
     - +0.632 / +0.567
     - 0.085
     - 0.352
     - taken; all eight read clocks moved up
   * - T: S with estimates by the extraction rules at the clock tree
       stage
     - +0.645 / +0.607
     - 0.113
     - 0.313
     - taken: 3,829 buffers where S had 3,971, 26.17 mW estimated
   * - U: T with a skew bound of 0.1 ns in place of 0.2
     - +0.658 / +0.672
     - 0.114
     - 0.362
     - rejected: 29.17 mW estimated, later and wider
   * - V: T with a skew bound of 0.15 ns
     - +0.614 / +0.560
     - 0.117
     - 0.561
     - rejected

The builder priced clock wires by the platform's value of 2.5 ohm/um,
while the trunk and branches are routed on Metal4 and Metal5 at 0.6 to
0.7 ohm/um, so it balanced delays that routing then changed: on S the
skew grew from 0.233 ns at the clock tree stage to 0.352 ns routed. With
the estimates of T the three taps' trees were reported at 1.34 to 1.57
ns each (``CTS-0901``), and the routed skew came out at 0.313 ns. A
tighter skew bound (U, V) made the builder add delay and spread the
arrivals further.

Attempt S, routed, passed every checked item in a sign-off check run at
78.53 mW, 26.55 mW of clock power and +0.562 ns of setup slack. Attempt
T first failed ``electrical``: four pins at the slow corner were over
Liberty's slew limit of 2.507 ns, the worst an ``sg13g2_o21ai_1`` that
drove a 164 um net to a repair buffer at 2.755 ns. Repair on the global
routes had met the limit on the routes' estimates, which come within a
few percent of the extracted wires. With 10% of the slew and
capacitance limits kept in hand there, the layout of commit 2c05035
passed:

.. code-block:: text

   sign-off check run of the layout of commit 2c05035 (routed DEF dee60a5e)
   PASS  electrical   19 of 19 items passed, 249 s
   PASS  slack        42 of 42 items passed, 251 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  clocks       16 of 16 items passed, 568 s
   figures: power_mw=76.98 period_ns=7.843 setup_slack_ns=0.59919 hold_slack_ns=0.044193

The ``goals`` check of such a run reports the bench and die figures,
which only a full run measures, as missing; the clock power of 25.09
mW, the total of 76.98 mW and the setup slack of +0.599 ns meet their
goals there. Against the layout of commit 670477b the clock network
takes 8.09 mW less and the registers, macros and logic 0.20 mW less.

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

The check was run again with the flow of commit 2c05035 (attempt T:
smaller branch cells, eased slew aim, read clocks moved up, estimates by
the extraction rules), on the netlist of e0e0a54 in a scratch checkout
and on that of 66967d8 in the project's build. The clock report now
prices the placement's wires by the extraction rules, as the clock tree
stage does.

.. list-table:: Sample clock tree at the clock tree stage, slow corner, flow of commit 2c05035
   :header-rows: 1

   * - RTL
     - buffer depth of the registers (clock report)
     - registers by depth, gates counted as a level (clock tree levels)
     - earliest, mean, latest (ns)
     - skew (ns)
   * - e0e0a54
     - 7 to 11
     - 57 at 8, 15,017 at 9, 6,505 at 10, 126 at 11, 19 at 12
     - 1.747, 1.874, 2.003
     - 0.257
   * - 66967d8
     - 7 to 10
     - 471 at 8, 19,755 at 9, 1,483 at 10
     - 1.754, 1.849, 1.971
     - 0.216

The buffer depth ranges differ by one level and the mean insertion
delays by 0.025 ns, within the release's bounds of one level and 0.1
ns. Counted with the gates as a level, 145 registers of the e0e0a54
netlist (0.7%) lie one and two levels below the deepest of the 66967d8
netlist.

Not run
-------

Useful skew on the macros beyond the move of the read clocks was not
tried (see the plan's clock distribution section). The estimates of
clock power in the first round read the activity of the release 1.0
netlist, whose clock gates are named otherwise than those of the
netlist with eight registers to a gate, so the gates' outputs of
attempts G and H take their activity partly from the clock; the second
round read the activity of the release run of commit c49a8d0, whose
netlist is the one laid out. Only sign-off's figures count.
