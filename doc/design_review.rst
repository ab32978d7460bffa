Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases was raised later on
the plan and the requirements, and the plan of the 140 MHz grade and
that of the 256x32 derivative had reviews of their own. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - A stripe carrying one and a stripe carrying zero give the same
       summed magnitude, so the trellis had no input that tells them
       apart, and accumulated values mix symbols of different bursts.
     - serious
     - The metric unit forwards per-azimuth symbol metrics (sync
       magnitude, one minus zero), and the peak search captures them
       unaccumulated at each stripe for the trellis.
     - workload (bursts with known data bits, decoded bits in every
       record checked against the model, and the model's bits against
       the bits sent)
   * - DR-2
     - Accumulators and history hold old or random contents after
       reset, so noise peaks pass the threshold and gate simulation
       differs between start states.
     - serious
     - Both memories are filled with zeros after the sample reset and on
       every channel enable. Records, peak search and history reads
       wait for the fill, and a status bit shows it.
     - resets (re-enable and sample reset, records checked afterwards);
       gate simulation from all-ones and random starts by sign-off
   * - DR-3
     - The accumulator write and the phase register reach no port, so
       the latencies could not be measured from outside.
     - serious
     - A latency marker armed over the bus travels with the sample, and
       the channel stamps its sample counter at capture, accumulator
       write and phase update.
     - workload (stamps read over the bus, capture stamp checked
       against the bench's own count, both latencies printed)
   * - DR-4
     - One interpolated sample per input sample could not follow a tape
       even 0.5% fast.
     - serious
     - A chip is 4.25 input samples and 4 interpolated samples, with a
       strobe, so tapes up to 6.25% fast are followed with skips only.
     - speeds (6% fast and 10% slow channels, records checked)
   * - DR-5
     - A window restart within three offsets of a write makes a read
       meet a pending write with no conflict handling.
     - minor
     - Read addresses are compared with the writes in flight and the
       newest data is forwarded.
     - window (window lengths 2 to 5, history and counters checked
       against the sequential model)
   * - DR-6
     - A reset of one side left the other side's handshake state, so
       configuration or a read acknowledge went stale.
     - serious
     - Each side clears its handshake state on either reset, and the
       whole configuration is sent again after either reset.
     - resets (each reset swept over the cycles of a configuration and
       a read handshake, after even and odd write counts)
   * - DR-7
     - Full-scale chips saturate the 16-bit sums, so the strict
       local-maximum test never fires and the parabolic denominator is
       zero.
     - serious
     - Programmed metric shift, the centre of a saturated run taken as
       the peak, the divider skipped on a zero denominator, a
       saturation counter.
     - fullscale (built CORRELATORS); model self-check at 3, 6 and 8
   * - DR-8
     - A reset synchronizer on the fabric side held the slave in reset
       two edges after the bus master, and the first transfer was lost.
     - serious
     - ``fab_rst_n`` is released synchronously by the chip and used
       directly, and its release is timed as an AHB input.
     - resets (a read and a write in the first cycle after the fabric
       reset)
   * - DR-9
     - The outline was sized on 2.0 mm2 of cells where scan flip-flops
       alone take about 1.1 mm2.
     - serious
     - D is derived from the cell area measured at the first synthesis
       with an allowance for tree, hold and repair cells. The 7 mm2
       bound applies to the L.
     - first synthesis and floorplan (runs)
   * - DR-10
     - Channel 3's logic channel was closed on every side, so its nets
       detoured about 3 mm.
     - serious
     - The SE groups are stacked on the east edge, back to back, each
       logic channel opening west toward its correlators.
     - placement and global route (runs)
   * - DR-11
     - The history's data and mask hold is 1.05 ns at the slow corner,
       not 0.85 ns.
     - minor
     - Hold delay is budgeted per pin class, about 0.75 ns on the
       history data and mask pins.
     - hold at both corners after the clock tree (runs)
   * - DR-12
     - The locked cell figure reads as allowing 330,000 cells, and no
       crossing bound is locked.
     - minor
     - Not adopted. The locked figure is a ceiling at twice the planned
       size. The constraints bound every crossing by one destination
       period, with a written reason.
     - constraints

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R2-1
     - Nothing aligned the 512-sample window with the bursts, so a
       channel enabled in mid-burst would join the halves of two
       bursts in every record.
     - serious
     - Bursts are delimited by detected reference stripes (sync stripes
       on azimuth A), not by the window, which only indexes the
       accumulators. A partial first burst makes no record.
     - acquire (channels enabled at random burst phases)
   * - R2-2
     - A sample reset clears the read acknowledge to the value a
       waiting read expects, and the acknowledge can reach the fabric
       side a cycle before the reset copy, so a read ends OKAY with
       stale data.
     - serious
     - The acknowledge passes three flip-flops and the reset copy two,
       and a sample reset seen on the fabric side ends the read with
       ERROR whatever the acknowledge shows.
     - crossings with the sample sweep (sample reset at every cycle of a
       read), also with random one-cycle delays in every synchronizer
       (``make sync-jitter``).
   * - R2-3
     - Record loss when the controller stalls was undefined.
     - serious
     - The oldest queued record is discarded, never the one in the
       output register, and REC_DROPS counts the losses.
     - backpressure
   * - R2-4
     - A 64-bit history entry read as two words could be torn by a
       stripe write between them.
     - serious
     - A low-word read fetches the whole entry and holds the high word
       for the next read of that entry.
     - bus (reads of both halves while stripes are written)
   * - R2-5
     - Bus reads during a memory clear were specified both to wait and
       to end with ERROR, and for the whole domain.
     - minor
     - One rule per channel: a history read of a clearing channel ends
       with ERROR, decided in the sample domain. Other channels are not
       affected.
     - bus (history read of a clearing channel beside a running one)

Review of the 140 MHz grade
---------------------------

The section "Speed grade of 140 MHz" of the plan was reviewed before
the grade's changes landed, by a reviewer who had only the requirements
and the plan. The grade changes no RTL, pipeline, handshake or latency,
so the cases of the record port, a stripe in flight and a sample reset
in mid-burst were worked and found unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - G-1
     - With a read clock lead of 0.35 ns the 512x16 reads end near
       +0.23 ns, below the repair margin of 0.6 ns, on a path that repair
       cannot change. If repair stops at its worst end, the groups at
       +0.08 to +0.18 ns go to routing unrepaired.
     - serious
     - Not adopted as proposed (a lead of 0.72 ns). Repair did go on
       past the reads. On the first layout with the lead every other
       group ended above the reads (+0.295 ns), and on the released
       layout the loop filter (+0.212 ns) and the read crossing
       (+0.225 ns) end below the reads (+0.308 ns) but above zero.
     - ``make endpoint-split`` on the grade layout with sign-off's
       parasitics, and sign-off's ``slack`` (``runs/grade-140.rst``)
   * - G-2
     - The plan's account of the repair margin did not add up: 0.6 ns
       less the 0.47 ns lost on the global routes is not the 0.1 ns it
       named, and no register path of release 1.1 ended near 0.1 ns.
     - minor
     - The margin is derived from the flow's figures at each stage of
       release 1.1 (tree +0.645, global routes +0.175, repaired +0.497,
       routed +0.611, sign-off +0.599 ns).
     - stage figures of the grade's runs (``runs/grade-140.rst``)
   * - G-3
     - The port budget table gave ``rec_ready`` 0.16 ns left, under the
       0.2 ns census bound, but no drop count endpoint was in the
       census.
     - minor
     - The figure was taken from a timing session whose parasitics did
       not belong to the layout. Timed again, the drop count keeps
       +0.257 ns at 7.142 ns, and the table says so.
     - ``make endpoint-split`` with a bound of 0.6 ns on the release 1.1
       layout, and sign-off's port budgets at 7.142 ns
   * - G-4
     - The read clock lead is useful skew of at least 0.35 ns, so the
       skew over registers and macros grows well beyond the release 1.1
       aim of 0.25 ns, which the plan keeps.
     - minor
     - The plan names the read clocks as useful skew by design, and the
       pending list gives the skew over the registers and with the read
       clocks.
     - ``make clock-report`` on sign-off's parasitics
   * - G-5
     - A write at edge E-1 and a read of the same address at edge E are
       not forwarded, so the macro must return the written word. The
       lead and the write clock's lateness shorten that time from about
       7.8 ns to under 6.8 ns, and no timing arc checks it.
     - minor
     - None possible in timing: the kit's Liberty model of the macro has
       no arc between its ports and no minimum period. The time is read
       from the clock report, and the gap is listed as a weakness.
     - ``make clock-report`` (read and write clock pins of each macro)
   * - G-6
     - The table of RTL changes in reserve understated their cost: a
       loop filter register gives 24 cycles for a stripe whose last
       sample has no strobe, and a split accumulate reaches the bound of
       12 and needs a fourth write compared in the forwarding.
     - minor
     - The table gives both cases and the forwarding change. None of
       the changes is made.
     - none, since no RTL changes

Review of the record-loss flags
-------------------------------

The plan's section "Record-loss flags of release 1.3" and the interface
text on REVISION and REC_LOST were reviewed before the RTL of release
1.3 landed, by a reviewer who had only the requirements, the interface
and the plan. A loss at the edge at which the channel starts clearing,
a loss during a sample reset, a loss at REC_DROPS = 255, two flags that
change at one sample edge and a read whose data phase meets a changing
second stage were worked and found sound: the loss inputs are gated
while the channel is not running, the flag is set whether or not the
count moves, and the bits are taken from the synchronizer's output.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - E-1
     - The first stage meets the fabric edge after the setting edge t in
       its window and takes the flag one edge later. The first read that
       returns it is then addressed at the third or fourth fabric edge
       after t and completes up to 41.4 ns after t, or 53.4 ns with a
       crossing path of one fabric period, against the stated three
       fabric cycles (40.0 ns). The same held for the sample reset.
     - serious
     - The interface counts the bound in address phases: a read
       addressed at the fourth fabric edge after t or later returns the
       flag, and completes at most five fabric cycles (66.7 ns) after t.
       The plan's table gives the same steps.
     - bench, crossing-time check of REC_LOST in the backpressure run
   * - E-2
     - The reads of STATUS just after a fabric reset were not specified
       by address phase, and the plan claimed a STATUS value during the
       reset, when no transfer is accepted.
     - minor
     - The interface gives the read addressed at the first edge after
       the release (bits 13:10 read 0) and at the second edge or later
       (every set flag reads 1). The claim during the reset is removed.
     - bench, resets run
   * - E-3
     - COUNTS next to REC_LOST after a fabric reset: the Registers
       section applied reset values after a fabric reset to every
       register, the sample-domain COUNTS too.
     - minor
     - Registers marked sample domain take their reset values after a
       sample reset, and a fabric reset alone leaves them unchanged.
     - bench, resets run
   * - E-4
     - "A reference stripe that makes no record" also matches the first
       reference stripe after the channel starts running, which makes no
       record and is not counted, so a bench written from the text sets
       the flag after every enable.
     - serious
     - The interface names the counted case, a reference stripe that
       comes while the previous record is still being built, and says
       that the first reference stripe is not a loss.
     - bench, every run that enables a channel (flag never set without
       a loss)
   * - E-5
     - A record still being built when the channel leaves running: the
       record text says that a completed record over a full FIFO is
       counted, and the new text that losses are counted only while
       running. What happens to that record was not stated.
     - minor
     - The interface states that such a record is dropped without
       being counted.
     - none beyond the existing runs. No run turns a channel off with a
       record in build and a full FIFO.
   * - E-6
     - The plan cited a section on spare cells that it did not have, so
       the twelve spare flip-flops, their places and the chain lengths
       could not be checked.
     - minor
     - The plan's section "Spare cells and metal-only revisions" gives
       the set, the places and the chains.
     - nearest-spare report on the 1.3 base layout
   * - E-7
     - A loss in the last sample cycle before a sample reset asserts
       gives a flag shorter than one sample period, which the plan's
       argument (a flag held for many fabric cycles) does not cover.
       STATUS may show it for one fabric cycle together with
       SAMPLE_RESET, or not at all.
     - minor
     - The plan covers the short pulse, and the interface states the
       outcome, so no bench may expect REC_LOST to be 0 whenever
       SAMPLE_RESET is 1.
     - none. The case needs a loss in one given sample cycle, which the
       bench does not aim at.
   * - E-8
     - A sample reset clears REC_DROPS, REC_LOST and the record FIFOs,
       and SAMPLE_RESET is not sticky, so software that polls slowly
       can miss a reset and the losses before it.
     - minor
     - Stated in the interface as a limit of the revision. A sticky
       fabric-side bit is not added, since the revision is kept to the
       spare cells of the base.
     - none
   * - E-9
     - The plan named the read data path both "one more multiplexer"
       and "the same multiplexer".
     - minor
     - The plan separates the RTL (the register read multiplexer) from
       the metal-only revision (one spare multiplexer a bit ahead of
       the port buffer).
     - none

Review of the 256x32 derivative
-------------------------------

The plan's section The 256x32 derivative was reviewed before its RTL was
written, by a reviewer who had only the requirements, the interface and
the plan. The shortest and longest windows, a window length change
while running (512 to 3 at offset 300, and back), the zero fill, a
sample reset mid-window with writes in flight, a saturating sum, and a
write and a read of one offset in adjacent cycles on each bank were
worked through and held. Hold at the fast corner on the macro inputs,
a read and a write of one word at one edge (the Liberty has no rule
for it), the clock power aim, IR drop, scan and the spare report were
not worked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - D-1
     - The macro power was scaled from sign-off's 3.81 mW for release
       1.3, which is 29.9 pJ a cycle for twelve macros, less than one
       write of one 256x32. With every accumulator read and written in
       every cycle that carries a sample, the Liberty tables give tens of
       milliwatts.
     - serious
     - The plan gives the accesses from the Liberty energies and the
       workload's enable duty (12.1 mW in release 1.3, 8.3 mW in the
       derivative), shows that sign-off counts the read and write
       conditions as products of independent pins, and gives the total
       that the tables imply against the goal. Listed as an open
       weakness, since the power goal is judged by sign-off's figure.
     - sign-off power of the derivative against the plan's estimate
       (``runs/release-2.0.rst``)
   * - D-2
     - With REC_DROPS at 1, release 1.3 reads STATUS bit 10 as 1 and ID
       bits 15:8 as 0x02. Read as "the shared RTL is the frozen base",
       the derivative would read 0 and 0x01.
     - serious
     - The plan states that the sources are release 1.3's with the
       revision 2 flags built in, and that only the bank module and
       wrapper differ between the parts.
     - locked bench, runs bus and backpressure, on the derivative's
       sources (``signoff/chert_svo_256x32.toml``)
   * - D-3
     - The macro column was given as 1,208 um tall from y 1,619 um,
       where its parts add up to 1,130.6 um.
     - minor
     - Heights and spans recomputed from the core edges and the row
       grid (y 1,685.9 to 2,824.6 um in the NW arm).
     - floorplan stage report and ``make check-floorplan``
   * - D-4
     - Every point (x, x) from about 570 to 1,406 um is as far from
       both history pairs as the notch corner, which the plan named as
       the one such point. The corner is where the correlator buses
       pinch and the farthest such point from the bus slave.
     - minor
     - The crossing guide is centred at (1,000, 1,000) um on that
       diagonal.
     - placement and sign-off timing of the crossing paths
       (``runs/release-2.0.rst``)
   * - D-5
     - The clock paragraph put the spare flip-flops outside the balanced
       tree and also said the builder balances them. On the root, they
       would arrive about 1.4 ns early and fail hold on their scan
       links.
     - minor
     - The plan states that the spares are clocked from the root before
       the tree is built, so they are ordinary sinks of the arms.
     - hold at the fast corner in sign-off, scan flush
   * - D-6
     - The read budget took the Liberty entries at 0.008 ns of clock
       slew and had no line for skew between a bank's clock and its
       capture registers. At the aimed 0.25 ns of skew its margin falls
       to 0.51 ns.
     - minor
     - Entries at 0.06 ns of slew (5.29 ns, 0.34 ns of setup), a skew
       line below 0.15 ns, and the repair-margin argument dropped.
     - ``make read-port-paths`` on sign-off's parasitics
   * - D-7
     - Sample n read at edge 100 with no sample at edge 103: worded as
       "in a cycle that carries a sample ... the write register
       writes", the update of n would be lost.
     - minor
     - The write is enabled by the write register's own valid bit, as
       in release 1.3, and the plan says so.
     - locked bench, runs gaps and speeds (skipped cycles)

Power recovery of release 2.1
-----------------------------

The plan's section Power recovery was reviewed before its RTL landed, by
a reviewer who had only the requirements, the interface and the plan.
A gate closed in the cycle in which its registers must load was worked
for every measure, with a channel enabled or disabled mid-window, a
sample reset and a fabric reset in each cycle of a configuration
transfer, scan shift and capture through the new gates, and an
accumulator read and write of one offset in adjacent cycles. The copy
and shadow enables of the crossing, the setting copies, the trellis
metrics and held metric, the capture data, a write followed by a read
of its offset, a channel turned on or off with the write one cycle
later, CONFIG_BUSY, a sample reset in any cycle, and scan shift and
capture held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - The first saturating update of a burst reaches a saturation delay
       whose stages all hold 0. Worded as "shifts only while it holds a
       one", the gate stays closed, the bit is lost and the record's
       saturated bit is never set.
     - serious as worded
     - The delay shifts while its input or any stage is 1, as the RTL
       has it, and the plan says so.
     - gate assertion on the whole delay in every cycle
       (``tests/gate_checks.sv``); locked bench run fullscale
   * - P-2
     - A fabric reset seen in the cycle between a message's copy and its
       shadow write: the plan did not say whether a CTRL message with
       ENABLE set, or a LAT_ARM event, is then written.
     - serious
     - The interface (section Crossings) and the plan define it. A
       message is delivered when it is copied. In the write cycle the
       reset clears the ENABLE bits, so such a CTRL message sets none,
       and every other message is written.
     - locked bench runs crossings with the fabric reset swept over the
       transfer; gate assertions model the write one cycle after arrival
       with the reset's clear of ENABLE
   * - P-3
     - The changed modules are also the 512x16 part's sources, so a
       rebuild of release 1.3 from them would add gates that its base
       does not have, and the interface now gives the extra cycle for
       every part.
     - none as built
     - Releases 1.3 and 2.0 are built from their own commits (the
       Makefile refuses a 512x16 layout and names commit 7c8cd0d), and
       the sources on the main line serve both parts from release 2.1
       on. The plan says so, and the release and integration notes give
       the extra cycle of a configuration write for release 2.1.
     - locked bench on both parts from the main line; release runs of
       1.3 and 2.0 from their commits
   * - P-4
     - WIN_LEN 2 with a gap before a read, or a channel turned off with
       reads in flight: if the capture group held the registers that
       track writes in flight, their frozen values would be forwarded.
     - none as built
     - The group is the capture stage only (``capture_a``,
       ``capture_b``, ``capture_offset``, ``forward``, ``older_a``,
       ``older_b``). The write and output stages that the match reads
       load with their own valid bits as before, and the plan lists the
       group.
     - accumulator testbench (short windows with gaps, window change);
       gate assertions on the stage whenever the write stage takes it
   * - P-5
     - "Behind the stage's valid bit" read as the stage's own valid
       bit loads the next, invalid, contents, and gating the valid bits
       repeats a stripe. A latency marker carried in a gated slot could
       be lost.
     - minor
     - The plan says the registers load on the valid bit of the stage
       that feeds them and that the valid bits load in every cycle. The
       marker is held in the slot registers, which load on a found
       stripe as in release 2.0, so its path is unchanged.
     - gate assertions on every stage; locked bench latency figures
   * - P-6
     - A register whose enable compares it with its source, without a
       reset, stays unknown in a four-state simulation.
     - none as built
     - Every gated register keeps its asynchronous reset, and the plan
       says so.
     - four-state reset check of the synthesized netlist
   * - P-7
     - "Compare ... in every cycle" fails on correct RTL, since a stage
       whose valid bit has dropped keeps its old value.
     - minor
     - The plan says each group is compared in the cycles in which it
       is used.
     - gate assertions
   * - P-8
     - The expected savings did not follow from the section's own
       rules: 8.4, 4.8, 2.9 and 1.3 mW in place of 8.9, 5.6, 3.1 and
       1.4, about 20 mW in all, and the class table sums to 88.4 mW.
     - minor
     - Figures corrected in the plan.
     - power-only sign-off runs in ``runs/power-2.1.rst``
   * - P-9
     - "Every measure changes only when registers load" does not hold
       for the crossing's extra cycle, and an accumulator access with a
       zero metric and a sum below 2^LEAK leaves its sum unchanged.
     - minor
     - Both statements corrected. The delay line's bound is the split's
       figure for idle clocks at its shift duty of 28%.
     - none needed

Found in verification
---------------------

Faults that a test found after the reviews are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - V-1
     - Both resets at the minimum length, the sample reset released
       with the fabric reset or up to 2.5 fabric cycles after it, then
       sample-domain reads back to back from the first cycle. The
       fabric copy of the sample reset started at alive, so the first
       read was sent, and the copy then showed the sample reset already
       over. The read crossing cancelled a request that the sample side
       had taken, and its two answers went to the next reads: COUNTS
       read OKAY ffffffff, the STAMP_CAPTURE value of the read before.
     - serious
     - ``u_sync_sample_reset`` starts in reset, so the fabric side sends
       no read and no configuration until it has seen the sample domain
       up. SAMPLE_RESET reads 1 and sample-domain reads end with ERROR
       until then, for at least two cycles after a fabric reset.
     - resets (both resets in traffic and 32 trials with the sample
       release 0 to 3.9 fabric cycles later), also with the reset
       synchronizer and reset copies moved (``make sync-jitter``)
   * - V-2
     - A channel disabled 5 to 25 sample cycles after its enable, then a
       history read once STATUS shows it off. The channel turned off
       while both zero fills ran on to their last word, and the fill
       kept the history port ahead of the read, which waited 129 to 138
       fabric cycles.
     - serious
     - A channel that turns off while clearing stops both fills in the
       same edge. The words not yet reached keep their earlier contents,
       and the next enable clears them (interface, Channel states).
     - clear_stop, on both parts at 3 and 8 correlators
       (``make port-tests``)
   * - V-3
     - Legal input with both azimuths deciding a stripe on every second
       interpolated sample, then a history read. Stripe writes took the
       port in every cycle, so the read waited 3,524 fabric cycles at 3
       correlators and up to 13,613 at 8, and held the AHB bus, which
       has no split or retry.
     - serious
     - A bus read that has waited seven cycles takes the port in the
       eighth, and the stripes of that cycle are not logged. Every
       sample-domain read ends within 15 wait states at the rated clocks
       (plan, section Memories; interface, Bus transfers).
     - history_bound, on both parts at 3 and 8 correlators; bus (reads
       behind stripe writes with a free cycle swept over the wait)
   * - V-4
     - LAT_ARM written again after the marked sample N is accepted and
       before sample N + g. The new arm cleared the pending stamps but
       not the marker in flight, so the old marker loaded STAMP_ACC
       from the new capture: STAMP_ACC - STAMP_CAPTURE read 10 - g.
     - serious
     - A new arm clears the marker bit in every stage that carries it,
       from the input register to the tracker's update.
     - rearm, on both parts at 3 and 8 correlators

History port and clear of release 2.2
-------------------------------------

The mends of V-2 to V-4 change the plan's history port, so the changed
plan and interface were reviewed by a reviewer who had only the
requirements, the plan and the interface. The cases worked were the
wait-state bound from the crossing's stages, a read that meets the
start of a clear, stripes of both azimuths in the eighth cycle, a
fabric reset, a sample reset and a re-enable during the clear, the
window change procedure, and an arm that meets a marked sample or a
channel that is off or clearing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - H-1
     - CTRL enables a channel and a history read of it follows at once.
       The read is accepted when its request arrives before the clear,
       and the plan gave the fill the port first, so the read would wait
       256 cycles; the interface's "first cycle without a stripe write"
       would let it take a fill cycle.
     - serious as worded
     - none in the RTL: the request arrives with the channel off, and
       the fill writes its first word one cycle after the clear starts,
       so the read takes the port in between. The plan and the
       interface (Bus transfers) now say so.
     - clear_stop and bus (history reads around each enable); the bound
       in history_bound
   * - H-2
     - Stripes of both azimuths found in the eighth cycle. The plan
       dropped both, the interface only the A stripe, so HIST_PTR and
       the log could differ by one entry.
     - minor
     - One wording in both: every stripe found in the eighth cycle and a
       B stripe waiting from the seventh are not logged, as the RTL
       does.
     - history_bound (reads at varied phases of a full stripe rate)
   * - H-3
     - The peak search still said that every stripe is logged, and the
       cycle of a displaced stripe was not said to depend on the
       crossing.
     - minor
     - Peak search refers to Bus transfers, which says that the
       crossing decides which stripes a read displaces.
     - none needed
   * - H-4
     - The 15 wait states could not be recomputed from the documents,
       which gave no stage count of the read path.
     - minor
     - The plan lists every stage from the address phase to HREADYOUT
       with the arithmetic at the rated clocks (14 wait states, 15 with
       an extra synchronizer cycle).
     - history_bound, clear_stop and bus measure the wait states of
       every history read against 15
   * - H-5
     - A fabric reset turns a clearing channel off without a delivered
       ENABLE bit, so the wording let the fill run on.
     - minor
     - The channel states name both causes, and the fill stops at any
       turn-off, as the RTL does.
     - none: clear_stop turns channels off by CTRL only; the fabric
       reset's path was read in the RTL (the cleared ENABLE bit stops
       the fill in the same edge)
   * - H-6
     - A clear cut short on the first enable after power-up leaves words
       whose contents no document defined, and the plan read as if off
       channels were filled after a reset.
     - minor
     - The channel states give the words from 0 up to the last one
       written as 0 and the rest as undefined if never written since
       power-up; the plan fills a channel only when it starts.
     - clear_stop checks only words that the clear has certainly
       reached
   * - H-7
     - LAT_ARM written while the channel is off, against "channel state
       held at its start value", and an arm that meets the start of a
       clear.
     - minor
     - The channel states say that a LAT_ARM write acts in every state,
       and Latency that a clear keeps the marker armed.
     - none: the channel's stamp logic takes an arm in every state
       (read in the RTL)
   * - H-8
     - A sample of the old number accepted at the edge at which the new
       arm acts: no document said which wins.
     - minor
     - The interface (Latency) names the arm's edge. The arm wins, the
       sample at that edge loads no stamp and carries no marker, and
       later samples are compared with the new number, as the RTL does.
     - rearm (second arms swept around the marked sample)
   * - H-9
     - The held high word of a channel read again while the channel is
       clearing: the held-word rule answers OKAY with the word from
       before the clear, and the error list says that a history read of
       a clearing channel ends with ERROR.
     - minor
     - No change of function: the interface says that a read of the
       held word is answered on the fabric side with OKAY, whatever the
       state of its channel.
     - none: wording of the existing function
