Layout of the 1.3 base
======================

The 1.3 base is release 1.2 with spare cells in the base layers (plan,
section Spare cells and metal-only revisions). RTL, bench, constraints,
outline and the flow's other stages are those of release 1.2. Two
layouts were made. Each was judged by ``make spare-report`` and by a
sign-off check run of ``structure``, ``equiv``, ``rtl``, ``crossings``,
``slack``, ``electrical``, ``power``, ``clocks``, ``routing``,
``antenna`` and ``placement`` (about 12 minutes), the second by the
record run of its commit.

.. list-table:: Layouts with spare cells
   :header-rows: 1

   * - layout
     - spares
     - ``smp_clk`` setup, slow (ns)
     - hold, fast (ns)
     - power / clock power (mW)
     - what failed
   * - A (DEF 122a3f2e)
     - 54 groups, 716 cells, no group at the read data drivers
     - +0.402
     - +0.071
     - 82.95 / 27.29
     - spare report: four of the six read data multiplexers 203 to
       271 um from their logic, against 200 um
   * - B (commit bafbccb, DEF 89c659dd)
     - A with a group at the read data drivers, 55 groups, 738 cells
     - +0.245
     - +0.046
     - 83.66 / 27.98
     - nothing (record run of commit bafbccb, ``runs/signoff-9.rst``)

Layout A
--------

The groups beside the bus slave and the status synchronizers lie where
most cells of ``u_ahb`` and ``u_sync_status`` are, about 100 um west
and 100 um north of the cells that drive ``ahb_hrdata``, so the read
data multiplexers of the first revision found no free spare within the
bound for bits 10 to 13. Every check of the run passed, with the goals
on figures that the run does not measure left out. The spare cells cost
no setup time (+0.402 ns against +0.213 ns for release 1.2, a new
placement draw), and the clock power rose by 0.64 mW to 27.29 mW, since
the tree reaches 116 more flip-flops spread in 54 groups.

Layout B
--------

A group of 22 cells with eight multiplexers goes to the centre of the
cells found from each ``ahb_hrdata`` port back through its buffers and
inverters (620, 968 um). The spare report then passes, the read data
multiplexers lie 6 to 110 um from their logic, and the farthest need is
a synchronizer flip-flop at 195 um. The flow's own timing after routing
gives +0.255 ns of setup and +0.089 ns of hold, with no router or
antenna marker. The record run of commit bafbccb, which built the same
DEF from a clean checkout, ended SIGNOFF PASS with 29 checks passed and
every project check passed. Its clock power of 27.98 mW keeps only
0.02 mW under the goal of 28.0 mW: the tree reaches 118 more
flip-flops, and the record run's tree came out 0.12 ns later on
average than release 1.2's.

Skew over the sample clock registers
------------------------------------

The review of release 1.2 found the skew over ``smp_clk`` registers
grown from 0.307 ns (release 1.1) to 0.441 ns, for a cause not traced.
The arrivals of both layouts were compared at the slow corner, release
1.2 on sign-off's parasitics and release 1.1 on parasitics extracted
the same way, which reproduce its recorded 1.854, 1.991 and 2.161 ns.

.. list-table:: Register clock arrivals by trunk arm, slow corner (min / mean / max, ns)
   :header-rows: 1

   * - arm
     - release 1.1 (DEF dee60a5e)
     - release 1.2 (DEF 42e41c0a)
   * - northwest
     - 1.946 / 2.043 / 2.161
     - 1.808 / 1.904 / 2.083
   * - southwest
     - 1.865 / 1.991 / 2.112
     - 1.889 / 1.980 / 2.068
   * - southeast
     - 1.854 / 1.940 / 2.075
     - 1.642 / 1.775 / 2.003
   * - all, skew
     - 1.854 / 1.991 / 2.161, 0.307
     - 1.642 / 1.899 / 2.083, 0.441

The growth is on the early side: the earliest register came 0.212 ns
earlier and the latest 0.078 ns earlier. The southeast arm was built
with one branch level fewer on the 1.2 placement (4,925 of its
registers at depth 7 or less, against 269), and the tree builder
balances each arm's tap on its own, so nothing pulls the three arms
together. The earliest register of release 1.2 is a history read data
register of channel 2 in the southeast, and the latest a capture
register of channel 0's accumulator in the northwest. The read clock
lead is not the cause, since it is applied after the builder's report
and only makes registers later. The port buffers are not either, and
the clock cells are the same before and after repair.

A trial on the 1.2 placement put one trunk buffer ahead of each arm's
tap whose latest register came 0.06 ns or more before the block's
latest. The skew fell to 0.366 ns, but both the southeast and the
northwest arm got a buffer, the northwest overshot, and the layout
failed setup by 0.557 ns on channel 0's 256x64 read, where route-stage
repair left a size-1 buffer driving 245 fF. The change was not taken
into the base: it was not shown to be free on setup, a gap of 0.1 ns
that would delay the southeast arm alone was not run, and the rest of
the growth is the southeast arm's own spread (0.36 ns against 0.22 ns),
which needs a different tree for that arm.

On the 1.3 base, timed the same way on its record run's parasitics, the
skew is 0.491 ns (1.798 / 2.021 / 2.289 ns). The southeast arm is no
longer a level shallower (its registers at depth 7 or less fell from
4,925 to 71, skew 0.281 ns), and the spread moved to the northwest arm
(0.491 ns), whose latest 19 registers hang on three leaf buffers of
channel 0's accumulator. Leaving out the 100 spare flip-flops of the
sample clock changes none of the figures, since they all arrive inside
the range (1.877 to 2.111 ns). The tree was rebuilt on the new
placement, so how much of the change comes from the spares and how much
from the new draw cannot be told apart. The skew stays in the pending
list with the base's figures.

Read crossing to the holding register
-------------------------------------

The review of release 1.2 named the path to ``u_cdc_read.hold_data``
with 4.092 ns in six repair buffers, as coming from the history data.
On the 1.2 layout the path starts at the crossing's channel select
register (892, 1128 um), runs about 2,200 um to the a22oi of the
channel 2 and 3 read multiplexer in channel 2's logic channel
(2630, 671 um), and comes back about 2,100 um to the last NAND2 and
``hold_data[47]`` (749, 886 um). Synthesis flattened the multiplexer
into a22oi pairs, and placement put each next to its data, so the
select travels to the southeast arm and back. The history macros lie
at the ends of the L (channel 0 at y 1830 to 1948 um and channel 1 at
y 2332 to 2451 um on the west edge, channels 2 and 3 at x 2042 to
2827 um on the south edge). The paths from each channel's history data
to ``hold_data`` have +2.320, +1.195, +2.631 and +2.151 ns.

A trial placed the 407 cells of the read answer, its multiplexer and
the crossing's sample-side registers in a 120 um region where the two
farthest history macros are equally far (1078 to 1198 um by 950 to
1070 um). The crossing went to +1.854 ns, but the layout failed setup
by 0.88 ns: the history read data registers of channels 0 and 1 were
pulled off their macros' pins toward the region. The guide was not
taken into the base. It needs a second guide that holds each channel's
read data registers at its macro, which was not tried, and the crossing
is not the block's bound (+0.225 ns in release 1.2, against +0.213 ns
at the loop filter). The same trial found that the read clock lead
kept a macro's late branch without a word when a buffer hid its capture
registers, and the flow now stops with an error there.

Not run
-------

The trials were timed for setup at the slow corner on parasitics
extracted as sign-off does. Hold on sign-off's parasitics, power, DRC,
the bench and a second placement draw were not run for them.
