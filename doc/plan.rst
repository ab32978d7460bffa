Chert-SVO design plan
=====================

Chert-SVO demodulates the servo patterns of four tape read channels. Two
readers on each of two head modules deliver one 8-bit sample per sample
clock. Each channel finds the spread-spectrum stripes of every servo
burst by correlation against programmed 31-chip PN templates,
accumulates the correlation profile over frames, logs each stripe, and
turns the stripe arrival times into lateral position, tape velocity and
the data symbols carried by the choice of sequence. The block is one
level, ``chert_svo``, closed flat on IHP SG13G2 at 127.5 MHz at the slow
corner (1.08 V, 125 C), and the same layout signs off at 140 MHz for a
faster speed grade (section Speed grade of 140 MHz).

What is seen at the ports and registers is specified in
:doc:`interface`. This document gives the structure behind it: units,
pipeline, memories, clocks, floorplan and budgets.

Channel datapath
----------------

Every channel holds its own copy of the units below. The top-level
parameter ``CORRELATORS`` sets the correlators per channel (accepted 3
to 8). It is 3 in the built design, the size nearest the planned cell
count (see Sizes). Templates, azimuths and roles are programmable, so
every correlator is a full adder tree.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``svo_input``
     - leaky-mean DC removal, phase accumulator with strobe, 4-tap
       fractional-delay interpolator
   * - delay line
     - ``svo_delay_line``
     - four-sample chip sums, 121 entries of 11 bits (the oldest tap is 120
       back); taps 4 apart form
       a 341-bit bus
   * - correlator
     - ``svo_correlator``
     - 31-input signed carry-save tree with the template's negations,
       three register stages
   * - azimuth metric
     - ``svo_metric``
     - magnitudes summed per azimuth and role, scaled and saturated
   * - frame accumulator
     - ``svo_frame_acc``
     - read, leak, add, saturate and write back both azimuth profiles,
       forwarding between writes in flight, zero fill
   * - peak search
     - ``svo_peak``
     - run-based local maximum per azimuth, pipelined divider for the
       parabolic offset, arrival time
   * - burst history
     - ``svo_history``
     - 256 x 64 log of stripes on one single-port macro
   * - tracker
     - ``svo_tracker``
     - stripe classification, period error, loop filter, sequential
       divider for the lateral position; it takes the stripes from the
       peak search as they are found and keeps its own copies, so it
       never reads the history
   * - trellis detector
     - ``svo_trellis``
     - 4-state Viterbi detector over the data stripes of a burst
   * - record queue
     - ``svo_record``
     - four-entry record FIFO, oldest dropped on overflow
   * - channel
     - ``svo_channel``
     - input register, sample counter, latency stamps, channel states,
       bus read port

Shared units are the record multiplexer (``svo_record_mux``), the
AHB-Lite slave with the register file (``svo_ahb``), the configuration
and read crossings (``svo_cdc_config``, ``svo_cdc_read``), and the
wrappers ``svo_sync``, ``svo_reset_sync``, ``svo_clock_gate``,
``svo_sram_2p512x16`` and ``svo_sram_1p256x64``.

The interpolator emits at most one sample per input sample. A chip is
4.25 input samples and 4 interpolated samples at nominal speed, so every
tape speed from 6.25% fast down is followed by skipping interpolated
samples. Everything after the interpolator advances on its strobe, and
the burst-window offset counts interpolated samples. Bursts are
delimited by detected reference stripes, not by the window, so a
channel that is enabled in the middle of a burst loses only that
partial burst.

Pipeline
--------

Edge 0 is the sample clock edge that captures a sample in the channel's
input register.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - input register
   * - 1
     - DC removal, phase accumulator and strobe
   * - 2, 3
     - interpolator products, sum and saturation
   * - 4
     - chip sum written into the delay line
   * - 5, 6, 7
     - correlator tree; at edge 7 the macros capture the read address
       of the same offset
   * - 8
     - azimuth metrics; read data captured at the macro pins
   * - 9
     - leak, add and saturate into the write register
   * - 10
     - accumulator write (latency bound 12)
   * - 11
     - peak decision on the arrival of the right neighbour
   * - 12 to 18
     - numerator and denominator, six quotient stages
   * - 19
     - arrival time
   * - 20, 21
     - period error, loop filter
   * - 22
     - interpolator phase register takes the update (latency bound 28)

Both latencies are measured by a marker that software arms with a
sample number. The marker follows the sample's contribution through the
stage registers, and the channel stamps its sample counter at the
capture, at the accumulator write and at the phase update. The
testbench reads the stamps over the bus. A new arm clears the marker
bit in every stage that carries it, so a marker of the earlier arm
still in flight loads no stamp.

Memories
--------

The release withdraws the two-port 512 x 32 that the frame accumulators
were planned on. Each accumulator is rebanked by width onto two
``RM_IHPSG13_2P_512x16_c2_bm_bist``, one per azimuth, both addressed by
the same offset. With no bank select the read, add and write fit the
old stage count. Port A reads and port B writes. The burst history is
one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` per channel.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (mm2)
     - clock to data, slow
   * - 2P 512 x 16
     - 8
     - 402.6 x 219.8
     - 0.0885
     - 6.36 ns
   * - 1P 256 x 64
     - 4
     - 784.5 x 118.8
     - 0.0932
     - 5.15 ns

The twelve macros take 1.081 mm2. The 512 x 16 read leaves about 0.5 ns
of the 7.843 ns period after derate, uncertainty and setup, and none
of the 7.142 ns period of the 140 MHz grade, so its outputs go straight
into capture registers at the macro pins and the macro's read clock
arrives early. The macro inputs need hold delay at the
slow corner (about 0.6 ns on address and control, 0.75 ns on the
history's data and mask pins, whose hold is 1.05 ns).

The macro list is generated at build time from the installed PDK with
the withdrawn shape removed, and a check fails the build if
``RM_IHPSG13_2P_512x32`` appears in any netlist or GDS of the flow.

The read and the write of one offset are three cycles apart. They meet
on an address only when the window comes round within three offsets,
which a short window length makes happen. The accumulator compares the
read address with the writes in flight, drops the read data and
forwards the newest write data. Whenever a channel starts, at its
enable or when the sample domain leaves reset with it enabled, its
accumulators and history are filled with zeros before it runs. A
channel turned off during the fill, by its ENABLE bit or a fabric
reset, stops both fills at once, so an off channel never has a fill
running and its history reads never wait for one.

The history's single port serves the zero fill first, then stripe
writes (a B stripe found with an A stripe waits one cycle in a holding
register), then bus reads. AHB-Lite has no split or retry, and the AMBA
2 specification (slave transfer responses) asks every slave for a
fixed maximum of wait states, so a bus read cannot wait for free
cycles alone: both azimuths can decide a stripe on every second
interpolated sample and keep the port busy in every cycle. A bus read
that has waited seven cycles therefore takes the port in the eighth,
and the stripes found in that cycle, with a B stripe waiting from the
seventh, are not logged. The history is a log for software, and the
tracker keeps its own copies of the stripes, so a lost entry changes no
record. A read that arrives in the cycle in which the channel starts
clearing finds the port free, since the fill writes its first word one
cycle later.

The bound on a sample-domain read follows from its stages. The request
toggle is set at the fabric edge that ends the address phase (F0). In
the sample domain it passes two synchronizer stages and the issue
register and sets the channel's pending read, which the port serves in
cycle 1 to 8 after it. The read data register and then the crossing's
answer register, which toggles the acknowledge, follow. That is at most
one sample period to the first stage and 13 more, 14 x 7.843 = 109.8 ns
after F0, so the first of the three fabric acknowledge stages clocks at
F0 + 9 at the latest (120 ns). Three stages, the cycle that takes the
answer and two settle cycles end the wait at F0 + 14, so the read has
at most 14 wait states. An extra cycle in the request synchronizer
still lands before F0 + 9 (117.6 ns), and one in the acknowledge
synchronizer adds a wait state, so the interface gives 15.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
   * - sample
     - ``smp_clk``
     - 7.843 ns, signed off at 7.142 ns
     - 0.24 / 0.05 ns
   * - fabric
     - ``fab_clk``
     - 13.333 ns
     - 0.4 / 0.05 ns
   * - scan shift, both clocks
     - ``smp_clk``, ``fab_clk``
     - 40 ns
     - as above

The functional clocks are asynchronous. The modes are ``func`` and
``shift``, each with its own constraint file. In ``shift`` both clock
ports run at 25 MHz, ``scan_mode`` is 1 by case analysis and ``scan_en``
is a timed input. In ``func`` both are 0.

``fab_rst_n`` is asserted asynchronously and released synchronously by
the chip, as AHB expects, so the slave serves a transfer in the first
cycle after reset. Its release is timed as an AHB input. ``smp_rst_n``
is asserted asynchronously and released through ``svo_reset_sync``,
which scan mode bypasses.

Configuration crosses from the fabric to the sample domain one register
at a time over a toggle handshake into shadow registers. Bus reads of
the stamps, counters and history cross by a request toggle and an
acknowledge toggle. Each synchronizer is two flip-flops in ``svo_sync``
(three on the read acknowledge, so that a sample reset seen on the
fabric side always wins over a stale acknowledge). Every crossing's data
path is bounded by one period of the destination clock.

Floorplan
---------

The outline is a square of side D with its northeast quarter notched
out for the servo front end and its ADCs, which leaves an L of three
quadrants: northwest (NW), southwest (SW) and southeast (SE). The notch
is a placement blockage and a routing blockage on every layer.

D follows from 62% utilization of the L-shaped core, counting standard
cells after scan and the macros. The first synthesis sets it (see
Sizes below).

Head module 0 (channels 0 and 1) lies in the NW arm and head module 1
(channels 2 and 3) in the SE arm, each beside the notch edge that
carries its samples. The SW quadrant holds the bus slave, the
configuration, the record multiplexer and the crossings, next to the
west-edge pins.

Each channel's three macros form a group. The history macro is at the
bottom, mirrored (MX) so that its pins face up. Above it is a logic
channel about 150 um tall, and above that the two 512 x 16 macros stand
side by side (R0) with their pins facing down. The group is about
815 um wide and 500 um tall. The logic channel between the pin edges
holds the capture registers, the accumulate logic, the hold buffers,
the peak search and the history port. No macro is rotated, because the
macro supply pins run vertically on Metal4 and must cross the
horizontal Metal5 straps.

.. list-table::
   :header-rows: 1

   * - group
     - place
     - logic channel opens to
   * - channel 1
     - NW corner, against the west and north edges
     - east
   * - channel 0
     - below channel 1 on the west edge, back to back with it
     - east
   * - channel 3
     - SE corner, against the south and east edges
     - west
   * - channel 2
     - above channel 3 on the east edge, back to back with it
     - west

The input stage, delay line and correlators of each channel lie between
its notch-edge pins and its macro group. Their 341-bit tap bus stays
inside that cluster, and only the metrics travel to the group. The
clusters of head module 0 reach south into the upper SW quadrant and
those of head module 1 west into it, so the notch corner carries the
edges of the clusters and not their buses.

.. list-table:: Pins
   :header-rows: 1

   * - pins
     - edge
   * - ``smp_data[15:0]``, ``smp_valid[1:0]``, ``smp_clk`` (at the inner
       corner)
     - notch west edge
   * - ``smp_data[31:16]``, ``smp_valid[3:2]``
     - notch south edge
   * - ``rec_*``, ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``smp_rst_n``
     - west
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south, west of the macros

Signals route on Metal1 to Metal5. The power grid has Metal1 followpins,
vertical TopMetal1 straps that are the block's supply pins, and
horizontal Metal5 straps over every macro to reach its Metal4 supply
pins. Metal5 does not cross the standard-cell area: a strap there runs
parallel to the Metal1 rails, joins none of them, and blocks the via
stacks from the rails to TopMetal1. TopMetal2 belongs to the chip.

The static IR-drop limit of 3% per rail covers the whole supply path,
from the chip's pads or bumps to the pins of the cells, and the drops of
the chip and of the block add. The block takes 0.5% of it (6 mV at the
1.2 V of the power analysis), counted from the points where the chip's
TopMetal2 straps cross its TopMetal1 pins, and leaves 2.5% to the chip,
whose pads and TopMetal2 grid carry the current of every block over
several millimetres. The block's share can be small because its own
path is short and wide: every 75.6 um a net, a via stack joins the
Metal1 rails to a TopMetal1 strap, and the block draws about
15 mW/mm2.

The share sets the coarsest chip grid that the block can take. Between
two chip straps a TopMetal1 strap (2.2 um wide, 0.021 ohm per square)
drops I R L^2 / 8, and beyond the last chip strap it drops
I R L^2 / 2, where I is the current that the strap collects per micron
and L the unfed length. The unfed end of a strap can be as long as a
full chip pitch, depending on where the chip's straps fall. With
1.1 uA/um, the most that any 150 um stretch of one strap collects in the
workload run, and 0.9 mV below TopMetal1 (the sign-off figure with
chip straps every 150 um), a pitch of 900 um a net gives at most 5.0 mV
and 1000 um gives 6.1 mV. The coarsest chip strap pitch is therefore
900 um for each net. A sign-off IR run at that pitch, with the chip's
straps placed to leave unfed strap ends of 820 um (VDD) and 878 um (VSS),
gave 4.67 mV (0.39%), recorded in ``runs/ir-bound.rst``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - planned
   * - correlators, 24
     - about 3,000 cells each, 72,000
   * - rest of the four channels
     - about 8,500 cells each, 34,000
   * - shared units
     - about 4,000
   * - total
     - about 110,000 cells, 17,000 flip-flops, 2.2 mm2 after scan

With 2.2 mm2 of cells and 1.081 mm2 of macros at 62% the L core is
5.29 mm2, three quarters of a square of side 2656 um, and D is about
2700 um. The bound of 7 mm2 applies to the L (about 5.5 mm2), while the
bounding box, which sign-off reports as the die area, is about 7.3 mm2.
The first synthesis measured more: 151,102 cells at three correlators
and 192,538 at six, because the rest of a channel takes about 27,000
cells against the 8,500 planned. Three correlators come nearest the
planned count and keep the L within 7 mm2 at 62%, so the design is built
with three (sync A, sync B and one data correlator). Those first counts
had clock gates in the fabric domain only. Once the sample domain was
gated as well, synthesis gave 120,799 cells at three correlators, with
3,304 clock gates over 18,927 register bits, and D came out at
2842.56 um with an L outline of 6.060 mm2. The sizing and clock-gating
records in ``runs/`` have the counts for every size.

Scan
----

Every flip-flop is replaced by a scan flip-flop after the floorplan.
Sixteen chains are stitched by location after the first global
placement: fifteen on the sample clock and one on the fabric clock, so
no chain crosses a domain, and no chain ends on the first stage of a
synchronizer. Clock gates open while ``scan_en`` is 1.

Clock gating
------------

Synthesis turns every enable of four register bits or more into
``sg13g2_slgcp_1`` clock gates, in both domains, with at most eight
registers behind one gate, the fanout that the single buffer behind each
gate may drive (see Clock distribution). It gates an enable only
where the asynchronous clear of its registers is timed, and in the
sample domain that clear passes the scan bypass of the reset
synchronizer from ``smp_rst_n`` and ``scan_mode``. Synthesis therefore
reads ``constraints/synth.sdc``, which times those two inputs on the
sample clock. Layout and sign-off read ``func.sdc``, in which
``smp_rst_n`` stays asynchronous with its ``set_max_delay``.

Clock distribution
------------------

The sample clock enters at ``smp_clk`` on the notch's west edge, 40 um
above the inner corner, and reaches 21,724 registers and 20 macro clock
pins. Synthesis puts 18,000 of those registers behind 2,315 clock gates,
so the port drives 6,241 loads: the gates, 3,926 registers without a
gate and the macros. The three parts of the L hold about a third of
them each.

.. list-table:: Sample clock loads by part of the L (clock tree stage of commit 670477b)
   :header-rows: 1

   * - part
     - loads at the port
     - registers
     - centre of the loads (um)
     - trunk length (um)
   * - northwest arm (channels 0 and 1)
     - 1,951
     - 6,217
     - 752, 1928
     - 1,126
   * - southwest quadrant (shared units, ends of both correlator clusters)
     - 2,195
     - 9,112
     - 728, 795
     - 1,349
   * - southeast arm (channels 2 and 3)
     - 2,095
     - 6,415
     - 1908, 627
     - 1,332

Trunk
~~~~~

One trunk runs from the port to the centre of each part's loads. It
has three ``sg13g2_buf_16``: one at the port, one half way and the tap
at the centre, so each segment is 560 to 680 um long. The southeast
trunk runs down the notch edge before it turns east, to stay clear of
the notch. Trunk wires take Metal4 and Metal5 at twice the width and
spacing, which cuts their resistance in half. At the clock tree stage a
single unbuffered segment of 1,300 um left 0.55 ns of slew at the tap,
and three buffers on default wires reached the tap output after 0.71
ns. With the wide upper metal the tap output is reached after 0.43 to
0.52 ns, and 0.55 ns at sign-off on the routed wires.

Branches and gates
~~~~~~~~~~~~~~~~~~

The builder adds the branches below each tap, with a fanout of at most
8 (the Liberty limit) and ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only.
About 2,100 loads a tap need four levels of branches (8^3 = 512 is too
few, 8^4 = 4,096 enough). These branches switch every cycle, and by the
typical Liberty a ``sg13g2_buf_8`` takes 0.036 pJ a transition inside
the cell against 0.018 pJ for a ``sg13g2_buf_4``: about 4.7 uW more a
buffer at 127.5 MHz, before its larger input load. The builder's slew
aim at the registers is eased from 84 to 125 ps, against sign-off's
limit of 150 ps at the typical corner, so that a buffer drives more
wire. Its estimates follow the kit's extraction rules, so that it
balances the delays of the routed wires: the platform's wire values
price a clock wire at 2.5 ohm/um, where Metal4 and Metal5 have 0.6 to
0.7. A clock gate cannot drive its registers within
the clock pin slew limit, since ``sg13g2_slgcp_1`` reached 0.18 to 0.26
ns at the typical corner when it did. Each gate therefore drives one
``sg13g2_buf_4`` placed at the centre of its registers. Where the
registers of one gate lie 200 um or more apart (223 gates), the builder
makes a small tree behind the gate with ``sg13g2_buf_2`` and
``sg13g2_buf_4``, whose leaves are ``sg13g2_buf_4`` too (unasked, the
builder makes them ``sg13g2_buf_16``), and those trees are built first, so that the branches
above allow for their delay. Gates and the registers without a gate
thus sit at the same depth, the registers one buffer below the gates.

The 512x16 and 256x64 macros are loads of the branches like any
register, with one exception. The 512x16 read answers 6.7 ns after its
clock at the slow corner and is the sample clock's longest path, so the
read clock must reach the macro, late, no later than it reaches the
capture registers, early. The builder balances nominal arrivals and
hangs each macro at the end of a branch of its own, where the 5% derates
of both sides count on every buffer after the two branches part: on the
first layout with the smaller branch cells the read of channel 0 lost
0.21 ns to the clock and kept +0.441 ns. After the builder, the flow
therefore moves the input of the buffer beside each read clock pin up
the branch, to the first net from which the macro is reached late no
later than the earliest capture register early, and that has room under
the fanout limit (a macro that shares its net first gets a buffer of its
own). The macro is then clocked a little ahead of its capture registers,
which the 4.49 ns of setup slack at its inputs pays for. The larger
useful skew that the closure record of release 1.0 proposed (about 0.5
ns) is left out, since the release aims at a skew of 0.25 ns over all
registers and macros.

The fabric clock has no trunk, since its 1,230 registers lie in the
southwest quadrant beside its port. Its gates get the same buffer as
the sample clock's, and the builder builds its tree from the port.

Expected and measured tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register lies behind the three trunk buffers, four levels of
branches, a gate and the gate's buffer: eight buffers deep. At the slow
corner a branch level costs 0.15 to 0.2 ns and a gate about 0.22 ns, so
the expected insertion delay is 0.55 + 4 x 0.18 + 0.22 + 0.15 = 1.64 ns.
The typical and fast corners scale it by about 0.65 and 0.45. The skew
comes from the different extent of the three parts and from gates
against branch buffers, and is aimed at 0.25 ns.

.. list-table:: Sample clock tree, slow corner, ns (clock report on sign-off's parasitics)
   :header-rows: 1

   * - figure
     - aim
     - release 1.0, commit 95544a8
     - release 1.1, commit 6a4d5a6
     - release 1.2, commit 264dbae
   * - buffer depth of the registers
     - 8
     - 10 to 13
     - 7 to 10
     - 6 to 10
   * - earliest, mean and latest arrival
     - 1.64 mean, latest 1.70
     - 1.794, 1.906, 2.122
     - 1.854, 1.991, 2.161
     - 1.642, 1.899, 2.083
   * - skew over the registers
     - 0.25
     - 0.328
     - 0.307
     - 0.441
   * - earliest 512x16 read clock pin
     - 
     - 
     - 1.534
     - 1.105

The builder adds levels where it balances its branches against the
deeper ones, so registers lie up to three levels below the aim, and
the southwest quadrant, whose loads spread over the whole quadrant,
is reached 0.12 to 0.15 ns after the two arms. Both aims are missed
and stand in the pending list. In release 1.2 the read clocks lead
their capture registers by at least 0.35 ns with the derates (section
Speed grade of 140 MHz), which moves their branch buffers up to nets
near the taps. The skew over the registers is 0.13 ns larger than in
release 1.1, between a history read register of channel 2 (earliest)
and an accumulator capture register of channel 0 (latest). Its cause
was not traced. The figures of release 1.2 come from the layout that
its record run built (routed DEF 42e41c0a).

Clock power
~~~~~~~~~~~

The sign-off power run of release 1.0 gives the clock network 36.3 of
88.4 mW. Its instances split it as below. The register clock pins are
part of the switching power of the nets that the buffers drive: the
3,926 registers without a gate and the 3,093 gates load the tree with
26.9 pF of clock pins, which is 4.9 mW at 1.2 V and 127.5 MHz, and the
wire and buffer inputs make up the rest of the 12.4 mW of switching.

.. list-table:: Clock network power, workload run, typical corner, mW
   :header-rows: 1

   * - part
     - release 1.0 (sign-off, 95544a8)
     - release 1.1 aim
     - release 1.1 (sign-off check run, 2c05035)
   * - sample clock buffers above the gates (internal)
     - 11.3 (1,355 buffers)
     - 8.5
     - 4.7 (1,387 buffers)
   * - switching of their nets: register and gate clock pins
     - 4.9
     - 4.2
     - 4.2
   * - switching of their nets: wire and buffer inputs
     - 7.5
     - 6.5
     - 5.2
   * - buffers behind the gates
     - 4.1 (3,171)
     - 3.5
     - 4.7 (2,641)
   * - clock gates
     - 7.4 (3,093)
     - 5.5
     - 5.9 (2,469)
   * - fabric clock
     - 1.1
     - 1.0
     - 0.3
   * - total
     - 36.3
     - 29.2
     - 25.1

The gates are the largest item that the clock structure alone does not
set. Each ``sg13g2_slgcp_1`` draws about 2.4 uW from its clock pin in
every cycle, whether it opens or not, so allowing eight registers to a
gate instead of six takes 780 gates and about 1.9 mW away at no cost in
the registers, which stay gated. The buffers above the gates are held
to ``sg13g2_buf_4`` and smaller, since each size up doubles the
internal power, and the release 1.0 tree had 146 ``sg13g2_buf_16``. A
first layout with branches up to ``sg13g2_buf_8`` gave 33.2 mW of clock
power and 85.3 mW in total; with branches up to ``sg13g2_buf_4``, the
eased slew aim and ``sg13g2_buf_4`` leaves behind the gates the check
run of the layout of commit 2c05035 gave 25.1 and 77.0 mW
(``runs/clock-tree.rst``). The internal power of the branches fell to
less than half, while the switching of their nets, which the loads and
the wire set, fell by a quarter. The branch figures count the trunk and
the macros' own buffers, and the fabric clock's gates are counted with
the sample clock's.


Speed grade of 140 MHz
----------------------

The same netlist and layout also serve a grade whose sample clock runs
at 140 MHz (7.142 ns) at the slow corner, with the same 5% OCV and
0.24 ns of setup uncertainty. The function, outline, macros, pin sides,
scan and both latencies stay as they are. The layout is signed off at
7.142 ns, which covers the 127.5 MHz part as well: every
register-to-register path gains 0.701 ns at the longer period, the port
budgets are absolute times, and hold does not depend on the period.
The fabric clock and scan shift are unchanged.

Paths of the release 1.1 layout at 7.142 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed layout of release 1.1 (DEF with sha256 dee60a5e) was timed at
7.142 ns with the parasitics that sign-off extracted from it
(``make endpoint-split``). The worst setup slack is -0.102 ns, and 129
endpoints of ``smp_clk`` keep less than 0.2 ns, in the seven groups
below. In the split, logic and repair buffers count each cell's delay
with its load, wire counts the net delays alone, and skew is the
capture clock's arrival less the launch clock's, with the reconvergence
credit.

.. list-table:: Sample clock endpoints under 0.2 ns, release 1.1 layout at 7.142 ns, slow corner, ns
   :header-rows: 1

   * - group
     - endpoints
     - worst slack
     - clock to output
     - logic (cells)
     - repair buffers (cells)
     - wire
     - setup
     - skew
     - planned fix
   * - 512x16 read, azimuth B (``u_frame_acc.capture_b``)
     - 45
     - -0.102
     - 6.709
     - 0
     - 0
     - 0
     - 0.313
     - +0.018
     - read clock lead, clock tree stage
   * - 512x16 read, azimuth A (``u_frame_acc.capture_a``)
     - 59
     - +0.026
     - 6.709
     - 0
     - 0
     - 0
     - 0.307
     - +0.140
     - read clock lead, clock tree stage
   * - loop filter, product of ``loop_ki`` (``u_tracker.upd_step``)
     - 18
     - +0.083
     - 0.419
     - 5.307 (33)
     - 0.630 (4)
     - 0.020
     - 0.361
     - -0.083
     - timing repair at the new period
   * - DC mean (``u_input.mean``)
     - 2
     - +0.129
     - 0.458
     - 5.738 (36)
     - 0
     - 0.018
     - 0.336
     - -0.223
     - timing repair at the new period
   * - interval end (``u_tracker.ending_cross``)
     - 2
     - +0.154
     - 0.441
     - 5.787 (36)
     - 0
     - 0.018
     - 0.343
     - -0.159
     - timing repair at the new period
   * - 256x64 read (``u_history.read_data``)
     - 2
     - +0.174
     - 5.454
     - 0
     - 0.522 (1)
     - 0.106
     - 0.502
     - -0.143
     - timing repair at the new period
   * - peak search, right neighbour (``u_peak.out_right``)
     - 1
     - +0.177
     - 0.439
     - 2.305 (14)
     - 2.824 (11)
     - 0.212
     - 0.733
     - -0.212
     - timing repair at the new period

Only the 512x16 reads fail. Their path has no cell that repair could
change: the macro's clock to output, derated, and the capture
register's setup and uncertainty take 7.26 ns, so only the clock can
pay. The read clock's buffer therefore moves further up its branch, so
that the macro is clocked, late, at least 0.35 ns before its capture
registers, early (setting ``read_macro_lead``). That meets the read
with about 0.23 ns, and the inputs of the read port pay for it: their
worst setup slack of 4.49 ns at 7.843 ns becomes about 3.4 ns, and
their hold gains the lead, about 0.16 ns at the fast corner where the
tree is faster. The write port's clock stays where the builder puts
it. The Liberty model gives no arc between the two ports and no
minimum period, so the time from a write to a read of the same address
one cycle later (the period less the lead and less the write clock's
lateness against the read clock) is measured by the clock report but
is checked against no figure of the macro. The 256x64 history keeps its
clock, since its read keeps 0.174 ns and its single port also takes the
writes.

The other groups keep 0.08 to 0.18 ns without any repair aimed at the
new period, since the flow of release 1.1 repaired to a margin counted
from 7.843 ns. Their repair buffers and the skew against them, up to
0.22 ns, are what repair at 7.142 ns works on. The RTL changes that
would move these bounds are held in reserve and not made, because each
changes a latency or a handshake:

.. list-table:: RTL changes held in reserve
   :header-rows: 1

   * - change
     - gain
     - cost
   * - register in the loop filter's multiply by ``loop_ki``
     - about half of the 5.3 ns of logic behind ``upd_step``
     - one cycle of the phase latency: 23 cycles for a stripe whose
       last sample carries a strobe, 24 for one without (bound 28)
   * - drop count behind ``rec_ready`` taken a cycle later
     - the 2.69 ns budget behind ``rec_ready`` no longer bounds it
     - a drop is counted a cycle after the refused transfer
   * - leak and add saturation split over two stages
     - the accumulate path
     - the write moves to edge 11, and to 12 (the bound) for a sample
       without a strobe, and the read-to-write distance grows from
       three to four offsets, so the forwarding compares four writes

Port budgets
~~~~~~~~~~~~

The port budgets are absolute times counted from the mean clock
arrival, so the time left for logic shrinks by the 0.701 ns that the
period loses. The figures take 0.31 ns of setup for the capture
register and count from the mean, so a register that the tree reaches
before the mean has that much less.

.. list-table:: Time behind each sample clock port budget, slow corner, ns
   :header-rows: 1

   * - port
     - budget
     - left at 7.843 ns
     - left at 7.142 ns
     - use on the release 1.1 layout
   * - ``smp_data``, ``smp_valid`` (input)
     - 2.75
     - 4.54
     - 3.84
     - wire to the input register at the pins
   * - ``rec_ready`` (input)
     - 3.9
     - 3.39
     - 2.69
     - 2.15 of logic, repair buffers and wire into the drop count, and
       0.24 ns lost to a capture register that the tree reaches before
       the mean, 0.26 ns left
   * - ``rec_data``, ``rec_valid`` (output)
     - 3.9
     - 3.70
     - 3.00
     - clock to output and wire of the output register at the pins

Clock tree at the grade
~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay does not count against the port budgets, which
follow the mean arrival. It costs the derates on the part of the tree
that a launch and a capture register do not share: 5% late on one side
and 5% early on the other, so two registers whose paths part at a
trunk tap (0.55 ns) with arrivals of 1.99 ns lose about 0.14 ns, and
registers on one branch lose almost nothing. The 0.307 ns of skew over
the registers of the release 1.1 tree (record run of commit 6a4d5a6)
is 4.3% of the new period, and the worst register paths above lose
0.08 to 0.22 ns to it. The read clock lead is useful skew by design,
so the skew over registers and macros grows by about the lead, and the
pending list gives both figures.

The tree is not reworked for the grade. The clock power scales with
the frequency, so the 25.09 mW of release 1.1 becomes about 27.6 mW at
140 MHz against the grade's limit of 28.0 mW, which leaves no room for
larger branch cells, the only change that shortened the tree in the
attempts of release 1.1. Timing repair sees the built tree and works
on the paths that lose to it. The two clock aims of release 1.1 (skew
0.25 ns, latest arrival 1.70 ns) therefore stay in the pending list
with the figures of this layout.

Timing repair
~~~~~~~~~~~~~

Repair keeps a setup margin of 0.6 ns at the clock tree stage and again
on the global routes. In the flow of release 1.1 the worst path went
from +0.645 ns after the tree to +0.175 ns on the global routes, 0.47 ns
lost to the routes' estimates, and repair there brought it back to
+0.497 ns. Detailed routing and the router's extraction gave +0.611 ns,
and sign-off +0.599 ns, so sign-off ends within about 0.1 ns of the
margin where repair reaches it. The grade aims at no negative slack,
and the margin is kept at 0.6 ns, since a smaller one lets the global
routes' loss through. Repair goes by the worst end, and the 512x16
reads end near +0.23 ns with the lead, below the margin, on a path that
it cannot change, so how far the other groups are repaired past the
reads is read from the layout (``runs/grade-140.rst``). The
global-route repair keeps 20% of the capacitance limits in hand, where
release 1.1 kept 10%: on the first layout with the read clock lead a
register output that the flow's extraction put at 274 fF read 306 fF
at sign-off, 12% more, against its limit of 300 fF. Setup repair can
remove a port's buffer to win time, so the flow puts a buffer back on
every port left without one.

The layout built this way signs off at 7.142 ns with +0.213 ns, at the
tracker's loop filter, and +0.308 ns at the 512x16 reads
(``runs/signoff-8.rst``).

Spare cells and metal-only revisions
------------------------------------

Once the block is in a chip, a change is made in the metal masks only.
Every cell keeps its place, and new logic is built from spare cells
that the base layers already carry. Release 1.3 is made this way on the
1.3 base, which is release 1.2 with the spare cells below.

Set
~~~

The set is sized from the first revision (section Record-loss flags of
release 1.3) and from a typical later fix, a changed condition of a
state machine or a counter, which takes one or two flip-flops and about
ten gates in one place.

.. list-table:: Cells of the first revision
   :header-rows: 1

   * - function
     - cells
   * - loss flag of each channel
     - 1 sample flip-flop, 2 NOR2
   * - synchronizers
     - 8 fabric flip-flops in four pairs
   * - read data bits 13:8
     - 6 MUX2, 1 inverter where the port chain inverts, 1 tie-high

The cell types are those that any small function maps onto: inverters,
NAND2, NOR2, AND-OR-invert (a21oi, a22oi), MUX2, scan flip-flops with
reset (``sg13g2_sdfrbpq_1``) and tie cells. A MUX2 with a tie cell is
also an AND2 or OR2 of either polarity.

.. list-table:: Groups
   :header-rows: 1

   * - group
     - place
     - flip-flops
     - gates
     - count
   * - general
     - over the L, by cells
     - 2 of the tile's domain
     - 2 inv, 2 nand2, 2 nor2, a21oi, a22oi, mux2
     - 48
   * - record queue
     - each channel's ``svo_record`` cells
     - 2 sample
     - as general
     - 4
   * - bus slave, status synchronizers
     - ``u_ahb`` cells, ``u_sync_status`` cells
     - 6 fabric
     - 2 inv, 2 nand2, 2 nor2, a21oi, a22oi, 4 mux2
     - 2
   * - read data
     - cells that drive ``ahb_hrdata``
     - 2 fabric
     - 4 inv, 2 nand2, 2 nor2, a21oi, a22oi, 8 mux2
     - 1

Each group has its own tielo and tiehi cell. The 55 groups hold 738
cells: 118 flip-flops (18 fabric), 112 inverters, 110 NAND2, 110 NOR2,
55 a21oi, 55 a22oi, 68 MUX2 and 110 tie cells, 14,254 um2 or 0.54% of
the cell area, and 0.18 uW of leakage at the typical corner. The first
revision takes 12 flip-flops, 8 NOR2, 6 MUX2, one inverter and one tie
cell, so every region keeps most of its spares for later fixes.

Placement
~~~~~~~~~

The placement stage places the groups after global placement, by query,
and the legalizer finds their sites. A record queue group goes to the
placed cell nearest the centre of that channel's ``svo_record`` cells,
the bus groups to those of ``u_ahb`` and ``u_sync_status``, and the read
data group to the centre of the cells found from each ``ahb_hrdata``
port back through its buffers and inverters. For the general groups the
core is cut into 10 x 10 tiles, and the 48 groups go to the tiles in
proportion to their cells, by largest remainder. A tile with several
groups cuts its cells in equal slices by x. A general group's
flip-flops take the domain that has most flip-flops in its tile, which
gives two fabric groups in the southwest and 46 sample groups.

A revision cell should lie within 200 um of the logic it joins. Its new
wires are then at most about 400 um long on Metal2 to Metal4, about
0.1 ns at the slow corner, so a revision away from the worst paths
needs no timing repair. ``make spare-report`` gives, for each cell of
the first revision, the nearest free spare of its kind and domain and
its distance, and fails beyond the bound.

Connections in the base
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied low by its group's tie cell, and its
output is left open. The tie nets and the gates are kept as they are by
the repair steps. A revision disconnects the used pins from the tie net
and routes the new nets, and it can take a tie-high from the group's
tiehi cell.

The spare flip-flops are clocked and stitched in the base. Each one is
clocked from the root of its domain (``smp_clk`` or ``fab_clk``) before
the tree is built, takes the reset net of the nearest flip-flop of its
domain, has its D input tied low and sits in a scan chain of its domain.
No chain ends on a spare, since a revision may make it a synchronizer's
first stage. A revision then only moves D from the tie net to new logic,
uses Q, which already drives the next scan input, and leaves the clock
tree and full scan as they are.

The alternative, unclocked spares, saves clock power but makes every
revision add clock sinks to a built tree and leave its new flip-flops
off the chains. The cost of clocking is small. The 118 flip-flops are
0.5% of the block's 22,954, the sample chains grow from 1,448 to 1,455
flip-flops and the fabric chain from 1,230 to 1,248 (1.5% more shift
time). The record run of the base read 27.98 mW of clock power at
140 MHz, 1.33 mW over release 1.2 and 0.02 mW under the goal of
28.0 mW, since the tree needs more leaf buffers to reach the spread
groups and came out later on the new placement. A revision adds no
clock sink, so its clock power stays the base's.

Record-loss flags of release 1.3
--------------------------------

Release 1.3 adds one read-only flag a channel, REC_LOST in STATUS bits
13:10, and reads 0x02 in the REVISION field of ID (:doc:`interface`,
Registers). Software then sees a lost record on any channel in one
fabric read, where COUNTS takes a sample-domain read of each channel
through the read crossing. The change is made in the metal layers of
the 1.3 base (section Spare cells and metal-only revisions), so it is
kept to a few registers and gates.

Sample side
~~~~~~~~~~~

Each channel's record queue (``svo_record``) holds the flag. It is set
by the same condition that makes REC_DROPS count, a record queued over
a full FIFO with none leaving or a reference stripe that makes no
record, whether or not the count stands at 255. The channel's
``clear_start`` pulse clears it at the edge that clears REC_DROPS, and
the sample reset clears it asynchronously.

.. list-table::
   :header-rows: 1

   * - condition at a sample clock edge
     - flag after the edge
   * - sample reset asserted
     - 0
   * - ``clear_start``
     - 0
   * - a loss counted (REC_DROPS incremented, or at 255)
     - 1
   * - otherwise
     - unchanged

Both loss inputs of the queue are gated with ``clear``, which is 1 in
every state but running, and ``clear_start`` comes one edge after the
channel leaves off, so a loss and ``clear_start`` never meet at one
edge. If they did, the clear would win, as it does for REC_DROPS.

Crossing
~~~~~~~~

The four flags go to the fabric domain through ``u_sync_lost``, an
``svo_sync`` of four bits on ``fab_clk`` and ``fab_rst_n``, each bit a
two-flip-flop chain of its own. A flag changes at most once per sample
clock edge and is held for many fabric cycles, so the bit-by-bit
synchronizer is sufficient. Flags that change at one sample edge may
reach STATUS in different fabric cycles, as CLEARING and RUNNING do.
The flag is a register in the sample domain, so no logic sits between
the launching flip-flop and the first synchronizer stage, and the path
is bounded by the existing sample-to-fabric bound of one fabric period.
The sticky flag is held for many fabric cycles in operation. The one
exception is a loss in the last sample cycle before a sample reset
asserts, which gives a pulse shorter than a sample period. The first
stage may then take it, miss it or go metastable and settle either way,
so STATUS shows it for one fabric cycle or not at all, and never a
value other than 0 or 1 after the second stage.

.. list-table::
   :header-rows: 1

   * - event
     - fabric side
   * - flag set at sample edge t
     - the flag reaches the first stage within one fabric period (the
       crossing's bound). The first stage takes it at the first edge
       after that, or at the next one if it meets the edge's window, and
       the second stage one edge later. A read whose address phase ends
       at the fourth fabric edge after t or later returns it
   * - sample reset
     - the flags fall at once, and a read addressed at the fourth fabric
       edge after the assertion or later returns 0
   * - fabric reset
     - both stages clear. The read addressed at the first edge after the
       release returns 0 in bits 13:10, and a read addressed at the
       second edge or later returns every flag still set
   * - STATUS read while a flag crosses
     - the bit reads its old or its new value, never anything else, as
       the read data is taken from the second stage in the data phase

Bus side
~~~~~~~~

The STATUS word takes the second-stage outputs in bits 13:10, and the ID
word's bits 15:8 read 0x02. Both are fabric registers read without
wait states. In the RTL the bits join the register read multiplexer
that serves the other STATUS bits, and the read data of every other
address is unchanged.

Scan and timing
~~~~~~~~~~~~~~~

The four sample-side flags and the eight synchronizer flip-flops are
scan flip-flops with reset, in the chains of their clock domain. No
chain ends on a synchronizer's first stage. The new paths are short:
the flag's set logic is two gates after the queue's loss condition. In
the metal-only revision the new read data joins the existing read data
of bits 13:8 through one spare multiplexer a bit ahead of the
``ahb_hrdata`` port buffer, and those outputs have more than 3 ns of
slack at the fabric clock.


The 256x32 derivative
---------------------

Release 2.0 is a second part of the same block with each frame
accumulator on two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` instead of two
512 x 16. Ports, registers, function, outline, pin sides, clocks,
latencies and the speed grade stay as in release 1.3, and ``ID`` reads
the same. The sources are those of release 1.3, the base's RTL with the
record-loss flags of revision 2 built in, so REVISION reads 0x02 and
STATUS carries REC_LOST in both parts. The design description of each
part names its accumulator bank module, ``svo_acc_banks`` in
``rtl/svo_acc_banks_512x16.sv`` or ``rtl/svo_acc_banks_256x32.sv``, and
its SRAM wrapper, and nothing else differs between the parts' sources.
The derivative's layout scripts differ from release 1.3's in the macro
plan (``flow/macros.tcl``), the read crossing guides (``flow/place.tcl``)
and the clock tree (``flow/cts.tcl``), as the sections below give.

.. list-table:: Accumulator macros of the two parts, from the kit's LEF and Liberty
   :header-rows: 1

   * - item
     - 512 x 16 (release 1.3)
     - 256 x 32 (release 2.0)
   * - size (um), area (mm2)
     - 402.6 x 219.8, 0.0885
     - 702.83 x 136.97, 0.0963
   * - eight macros with the four histories (mm2)
     - 1.081
     - 1.143
   * - read clock to output, slow, 0.06 ns clock slew and 5 fF
     - 6.39 ns
     - 5.29 ns
   * - energy of a read and of a write, typical (pJ)
     - 19.6 and 23.5 a macro, two of each a cycle
     - 26.0 and 33.4, one of each a cycle

Bank organization
~~~~~~~~~~~~~~~~~

Offsets are interleaved over the two banks: bank 0 holds the even
offsets and bank 1 the odd ones, at word ``offset[8:1]``. Each 32-bit
word holds both azimuth sums of its offset, azimuth A in bits 15:0 and
azimuth B in bits 31:16, so the masks are all ones. Port A of each bank
reads and port B writes, both on ``smp_clk``.

In a cycle that carries an interpolated sample, the accumulator reads
the current offset from its bank alone. The write register, enabled by
its own valid bit, writes the offset that was read three cycles earlier
into its bank alone, whether or not the cycle of the write carries a
sample. The two can
fall in one bank or in both, and each bank takes at most one read and
one write in a cycle. The macro enables (``A_MEN``, ``A_REN``,
``B_MEN``, ``B_WEN``) are raised only on the addressed bank, so each
channel makes one macro read and one macro write a cycle in place of
two of each.

The zero fill after reset and on channel enable steps through offsets
0 to 511, one a cycle, alternately in each bank, exactly as the 512 x 16
part does, so the clearing time (512 cycles, with the history's 256
inside it) and the CLEARING bit are the same in both parts.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The stage count is unchanged. The read of offset k is issued at edge 7
from the offset register, and the bank bit of the read in flight is
registered beside ``read_offset`` at that edge. The two banks' outputs
meet in a 2:1 multiplexer selected by that bit, in front of the capture
registers at edge 8. Leak, add and saturate fill the write register at
edge 9, and the macro writes at edge 10. The accumulator latency is
therefore 10 cycles, as in release 1.3 (the bench reads 10 at the
marked sample and 11 at most over its runs), against the bound of 12.

The read is compared with the writes in flight exactly as in the
512 x 16 part, on the whole offset, so the bank bit takes no part in
the forwarding. A read at edge E meets in the macro the write taken at
edge E-1, which belongs to the read at edge E-4, and the writes of edges
E and E+1 are forwarded. The case arises only with short windows: never
with ``WIN_LEN`` of 5 or more (values above 512 act as 512), with
``WIN_LEN`` of 4 when samples are read at five consecutive edges, with
``WIN_LEN`` of 3 when exactly one edge without a sample lies between
the reads at E-4 and E, and with ``WIN_LEN`` of 0, 1 or 2 (all act as 2)
when exactly two of the three edges between have no sample. The word
is then written at edge E-1 and read at edge E in the same bank. The
derivative's read clock has no lead, so the two edges are a full period
apart, less the write clock's lateness against the read clock, which
the clock report gives.

Read path budget
~~~~~~~~~~~~~~~~

At the slow corner and 0.06 ns of clock slew the read takes 5.29 ns
from the macro clock, 5.55 ns with the 5% late derate. The multiplexer
adds 0.17 to 0.21 ns and its wires about 0.05 ns. With 0.34 ns of setup
at the capture register and 0.24 ns of uncertainty the path needs
6.39 ns, so it keeps about 0.75 ns of the 7.142 ns period without a
read clock lead, and about 1.1 ns with the 0.35 ns lead of release 1.3,
less any lateness of the capture registers' clock against the macro's.
Bank and capture registers hang on the same branches, so that skew is
expected under 0.15 ns, which leaves at least 0.6 ns. The same sum for
the 512 x 16 is 7.34 ns without the multiplexer, which is why that part
needs the lead. The derivative drops it: the read clock pins become
ordinary sinks of the tree, and the skew over registers and macros is
no longer widened by design. The read port's inputs lose the lead's
hold credit, so their hold delay is set by repair against the macro's
0.85 ns address hold at the slow corner.

Macro plan
~~~~~~~~~~

Two 256 x 32 side by side take 1,405.7 um, more than the 1,390.6 um
width of an arm of the core, so each arm holds its two channels' six
macros in one column against the outer edge: the west edge in the NW
arm and the east edge in the SE arm. From the outer corner inward, a
column holds the following, with the pins of every bank and history
facing a logic channel.

.. list-table:: Macro column of the NW arm, from the north edge down (SE arm: mirror image from the south edge up, channel 3 for 1 and 2 for 0)
   :header-rows: 1

   * - macro or channel
     - orientation
     - height (um)
     - serves
   * - channel 1 bank 1
     - R0, pins down
     - 136.97
     - channel 1 accumulator
   * - accumulator channel of channel 1
     -
     - 100
     - capture multiplexer and registers, leak and add, write register, hold buffers of both banks
   * - channel 1 bank 0
     - MX, pins up
     - 136.97
     - channel 1 accumulator
   * - channel 1 history
     - R0, pins down
     - 118.8
     - channel 1 peak search and tracker
   * - history channel
     -
     - 130
     - history ports of channels 1 and 0, hold buffers of both histories
   * - channel 0 history
     - MX, pins up
     - 118.8
     - channel 0 peak search and tracker
   * - channel 0 bank 0
     - R0, pins down
     - 136.97
     - channel 0 accumulator
   * - accumulator channel of channel 0
     -
     - 100
     - as for channel 1
   * - channel 0 bank 1
     - MX, pins up
     - 136.97
     - channel 0 accumulator

Banks 0 and 1 of a channel face each other across its accumulator
channel, so bit i of both banks' outputs lies at the same x, and the
multiplexer and capture register of that bit sit between the two pins.
A history stands back to back with bank 0 of its own channel, 7.56 um
apart, and the two histories of an arm face one history channel. The
six macros take 785.5 um of height, the two back-to-back gaps 15.1 um
and the three channels 330 um, 1,130.6 um in all, or 1,138.7 um once
each macro is snapped to the 3.78 um rows from the core edge. The
column therefore spans y 1,685.9 to 2,824.6 um in the NW arm, whose
core runs from y 1,406.2 to 2,827.4 um, and y 15.1 to 1,153.8 um in the
SE arm, from the core's lower edge at y 15.1 um. The banks span 703 um from the edge and the
histories 785 um. Every channel opens toward the inner side of the arm,
where that head module's input stages, delay lines and correlators
stand between the column and the notch-edge pins, and the peak search,
tracker and trellis fill the mouths. No macro is rotated, for the reason
given in section Floorplan. The halo is 10 um, and the cell density in a
logic channel and its 40 um mouth is held to 50%, as in release 1.3.

The outline is unchanged: a side of 2842.56 um, an L outline of
6.060 mm2 and a bounding square of 8.080 mm2, within the outline goal.
With the 2.441 mm2 of cells after scan of release 1.3 and the 1.143 mm2
of macros, the L core of 5.888 mm2 is 60.9% used (59.8% in release
1.3), which the floorplan stage reports and the floorplan check holds
between 57% and 72%.

Read crossing
~~~~~~~~~~~~~

A bus read of a history leaves each channel's history read data
register at its macro, and the crossing's sample side selects one of
the four and holds the answer. The two history pairs lie in the middle
of the two columns, about (400, 2,270) um and (2,440, 570) um. The
points equally far from both pairs by the routing lie on the diagonal
x = y from about (570, 570) to the inner corner of the L. The corner is
where the correlator clusters of both head modules meet, and the
farthest of these points from the bus slave, so the crossing's
sample-side registers, its channel select and the read answer
multiplexer are guided into a square of 160 x 160 um centred at (1,000,
1,000) um. The select then stays within that square, and each data
path runs once, about 1,870 um, from a history register to the
multiplexer. Each channel's history read
data registers are guided into a region at their macro's pins at the
same time, so the first guide cannot pull them off (the 1.3 trial failed
on that).

Clock tree
~~~~~~~~~~

The trunk runs from ``smp_clk`` to the centre of the sinks of each part
of the L, as in release 1.3. The builder balances each part below its
tap on its own, so after it has built the three parts the flow times
the mean register arrival of each part and delays the taps of the
earlier parts by buffers on the trunk, so that the three means agree
within 0.05 ns. With no read clock lead, every sink is balanced by the
builder, the spare flip-flops too: they are clocked from the root before
the tree is built, so they are sinks of the arms like any register.

The builder hangs each macro clock pin on a branch like a gate, one
level above the registers behind the gates, so the macros arrive early.
After the arms are balanced, each macro clock pin gets the difference to
its arm's mean in ``sg13g2_buf_2`` of its own, about 0.1 ns each at the
slow corner. The trees behind gates are built without ``sg13g2_buf_8``
and ``sg13g2_buf_16``, which the builder otherwise takes for their roots
and leaves, and the builder's slew aim is 140 ps at the registers
against sign-off's limit of 150 ps at the typical corner. Gates whose
registers lie within 60 um drive them through a ``sg13g2_buf_2``, the
others through a ``sg13g2_buf_4``. The attempts behind these settings
and their figures are in ``runs/layout-2.0.rst``.

The project's aims for the derivative, measured by the clock report on
sign-off's parasitics and not part of the locked limits, are a skew of
0.25 ns over the ``smp_clk`` registers and macro clock pins, a latest
arrival of 1.70 ns, and a clock power of 27.0 mW, 1.0 mW under the
goal. The 1.3 base reads 27.98 mW.

Power
~~~~~

By the typical Liberty tables a channel's read and write take 86.1 pJ
a cycle on the 512 x 16 banks and 59.5 pJ on the 256 x 32 banks. In the
workload run the accumulator enables of a channel are high about a
quarter of the time (0.245 on channel 0's read enable in the record run
of release 1.3), so the accumulator accesses of the four channels come
to about 12.1 mW in release 1.3 and 8.3 mW in the derivative at
140 MHz.

Sign-off's power figure is lower. It takes the probability of each
condition in the macro's power table from its pins as if they were
independent, so a read, whose enable and read enable are one net, is
counted with 0.245 squared in place of 0.245. The record run of release
1.3 gives its twelve macros 3.81 mW, 0.41 mW to each accumulator macro,
which is what that product gives. The derivative's banks are enabled
half as often each (0.123 on channel 0's bank 0 read enable in the
first sign-off run of the derivative), so sign-off counts about an
eighth of their accesses: 1.41 mW for the eight banks and 1.94 mW for
the twelve macros in that run. By the Liberty
tables with the duty of the enables, release 1.3 comes to about 92 mW
and the derivative to about 88 mW against the goal of 86.0 mW, which
the figures of sign-off do not show. The verification notes list this
as an open weakness.

Spare cells
~~~~~~~~~~~

The spare set of the 1.3 base (section Spare cells and metal-only
revisions) is placed by the same stage on the derivative's placement,
clocked from the root of its domain and stitched into the chains. The
spare report is held to the same bound of 200 um with the cells of the
first revision as the needs list. On the first derivative layout four
of those cells found no free spare within the bound: the two NOR2 of
channel 3's record-loss flag (202 and 206 um), because the centre of
its record queue's cells lay away from the drop counter, and two of the
eight status synchronizer flip-flops (252 and 256 um), because the bus
group holds six and the general groups with fabric flip-flops lie
further off. Each record queue group therefore stands at its drop
counter, which a fix of the queue's control joins, and each bus group
holds eight flip-flops. On the layout of the mended RTL of release 2.2
the cells that drive the two halves of the read data port stood in two
columns about 160 um apart, and the one read group at the centre of all
32 left the multiplexer of bit 13 205.9 um from its driver. Each half of
the port therefore has a read group of its own at the centre of its
drivers, so the set has 764 cells with 124 flip-flops (24 on
``fab_clk``).

Power recovery
--------------

Release 2.1 of the 256x32 part takes power out of the block with its
ports, registers, function, clocks, outline, pin sides and macros
unchanged. Its power is judged with the macro accesses counted in full.

Power counted in full
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check takes the probability of each condition in a
macro's power table from its pins as if they were independent
(section The 256x32 derivative, Power). Its ``[power]`` settings add a
fixed figure to each instance of a macro kind, so the access power that
it leaves out is added there. ``scripts/macro_power.py`` gives that
figure. A simulation of the workload run on the RTL counts, at each
rising edge of each macro port clock, how often each combination of
the port's ``MEN``, ``WEN`` and ``REN`` pins occurs. Each combination
takes the energy of every condition of the clock pin's tables in the
kit's typical Liberty that it meets, rise and fall together. The other
input pins add their toggle rate in sign-off's activity times their
highest energy, which bounds them from above. The part's setting is the
highest difference over the instances of a kind between this figure and
the internal power that sign-off gives the instance.
``signoff/chert_svo_256x32.macro_power.toml`` is written by the script
and included by the part's sign-off configuration.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_split.py`` splits a sign-off power run by unit and by
class. On release 2.0, with the full count, the block draws 88.4 mW in
the workload at 140 MHz (``runs/power-2.1.rst``).

.. list-table:: Release 2.0 with the full macro count, workload at 140 MHz, mW
   :header-rows: 1

   * - class
     - instances
     - power
   * - clock tree buffers
     - 4,070
     - 20.7
   * - clock gates
     - 2,468
     - 6.4
   * - flip-flops behind a gate
     - 18,935
     - 22.6
   * - flip-flops without a gate
     - 4,157
     - 23.5
   * - combinational
     - 319,185 with fill
     - 6.0
   * - macros (sign-off's figure and the accesses it leaves out)
     - 12
     - 1.9 and 7.3
   * - total
     -
     - 88.4

Flip-flops without a gate draw as much as those behind one, although
there are a fifth as many, and in 99.4% of their clocked cycles their
data does not change. They are registers that load in every cycle
because their RTL gives them no enable, or whose enable synthesis could
not gate. Four groups hold nearly all of them.

.. list-table:: Flip-flops clocked in every cycle, release 2.0, all four channels
   :header-rows: 1

   * - unit
     - registers
     - flip-flops
     - power (mW)
   * - ``svo_peak``
     - divider and slot pipeline of the sub-sample offset, edges 11 to 18
     - 1,808
     - 9.95
   * - ``svo_cdc_config``
     - shadow registers, whose write enable comes from the fabric
       domain's held message and so is not timed
     - 1,011
     - 6.05
   * - ``svo_tracker``, ``svo_trellis``
     - copies of the loop settings and window lengths, saturation delay,
       trellis metrics, held metric
     - 592
     - 3.43
   * - ``svo_frame_acc``
     - capture stage at the macro pins
     - 328
     - 2.06

Measures
~~~~~~~~

Each measure gives a register group an enable that is the condition
under which its value is used, so synthesis puts the group behind clock
gates. A gate costs about 2.6 uW in every cycle at its clock pin, and a
register behind a closed gate about a tenth of one clocked in every
cycle. The savings below are taken from the release 2.0 split.

.. list-table:: Power recovery measures of release 2.1
   :header-rows: 1

   * - measure
     - expected saving
     - cost
     - test that shows the function unchanged
   * - ``svo_peak``: each divider stage and its slot load only when the
       stage that feeds them holds a stripe (its valid bit is set), the
       offset when edge 17's is set; the valid bits load in every cycle
     - 8.4 mW (9.95 less about 245 gates and what the gated registers
       still draw)
     - none in timing or area beyond the gates; the gates join the
       chains' scan enable like every gate
     - locked testbench on both parts; gate assertions
       (``tests/gate_checks.sv``) that each stage equals the ungated
       pipeline whenever its valid bit is set
   * - ``svo_cdc_config``: a message is copied into sample-domain
       registers when it arrives and written into the shadow registers
       one cycle later, so their enables are timed
     - 4.8 mW (6.05 less about 130 gates, the 43 new flip-flops and
       the ROLE bits, which are too few for a gate)
     - 43 flip-flops; a register write takes effect one sample clock
       later (see the interface, section Crossings)
     - locked testbench, crossings runs with the fabric reset swept over
       the handshake; gate assertions against a model that writes each
       message one cycle after it arrives
   * - ``svo_tracker``: setting copies and window lengths load when
       their source differs, the saturation delay shifts while its input
       or any of its stages is 1, the trellis metrics load with their
       valid bit; ``svo_trellis``: the held metric loads when it changes
     - 2.9 mW
     - comparators of 31 and 32 bits
     - locked testbench; gate assertions that each copy follows its
       source one cycle later and that each metric and the held value
       equal the ungated registers whenever they are used
   * - ``svo_frame_acc``: the capture stage (``capture_a``,
       ``capture_b``, ``capture_offset``, ``forward``, ``older_a``,
       ``older_b``) loads only in the cycle after a read, and the
       forwarding match is taken in that cycle as before
     - 1.3 mW (2.06 less the read duty of about a quarter and 44 gates)
     - one flip-flop a channel
     - locked testbench, accumulator testbench; gate assertions that
       the stage equals the ungated one whenever the write stage takes
       it, and that a write stage input is always one cycle after a read
   * - clock tree: 3,700 sinks move behind about 470 gates
     - about 3 mW of switching and branch buffers
     - none
     - as above

The measures together are expected to take about 20 mW off the full
count of 88.4 mW, against the project's aim of 10%, which is 8.8 mW.
The release 2.1 layout measured 22.1 mW less, 66.4 mW
(``runs/power-2.1.rst``).
Apart from the configuration crossing, which writes a register one
sample clock later, every measure changes only when registers load, so
the function at the ports and registers stays as specified. Every
gated register keeps its asynchronous reset, so a four-state
simulation starts from known values. The gate assertions compare each
gated group with its ungated behaviour in every cycle in which the
group is used, in six runs of the locked testbench, and fail when a
gate is forced closed.

The configuration crossing delivers a message when the sample domain
copies it, which is also when the acknowledge toggles. A fabric reset
seen in the next cycle clears the ENABLE bits at once, as it does in
any cycle, and a CTRL message written in that cycle does not set them
again. Every other register and a LAT_ARM event are written as they
would be without the reset. These sources serve both parts from
release 2.1 on. The releases 1.3 and 2.0 are built from their own
commits and write a message in the cycle in which it arrives.

Candidates not taken
~~~~~~~~~~~~~~~~~~~~

The delay line shifts its 1,331 bits a channel at every valid sample,
which is 28% of the cycles in the workload, and in 56% of their
clocked cycles their data does not change. The split gives those idle
clocks 8.3 mW, an upper bound of what gating can save. A line kept as four phases, each shifted at the chip
rate, would clock a quarter of the bits, but the 341 taps would then
pass a four-to-one multiplexer ahead of the correlators, about 0.4 ns
and 5,000 um2 on paths that already bind. It is left for a later
release. The workload keeps all four channels running, so a coarse gate
for a disabled or idle channel saves nothing in it and is not counted.
The correlator and metric datapaths take their operands from registers
that load only with a valid sample, so operand isolation would save
little of their 6.0 mW of combinational power. An accumulator access
leaves its sum unchanged only when the metric is 0 and the sum is below
2^LEAK, and that is known only once the sum is read, so no access can
be skipped. More registers behind one gate would need a tree behind it,
since one buffer may drive eight.
