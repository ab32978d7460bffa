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
corner (1.08 V, 125 C).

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
testbench reads the stamps over the bus.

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
of the 7.843 ns period after derate, uncertainty and setup, so its
outputs go straight into capture registers at the macro pins and the
macro clock may arrive early. The macro inputs need hold delay at the
slow corner (about 0.6 ns on address and control, 0.75 ns on the
history's data and mask pins, whose hold is 1.05 ns).

The macro list is generated at build time from the installed PDK with
the withdrawn shape removed, and a check fails the build if
``RM_IHPSG13_2P_512x32`` appears in any netlist or GDS of the flow.

The read and the write of one offset are three cycles apart. They meet
on an address only when the window comes round within three offsets,
which a short window length makes happen. The accumulator compares the
read address with the writes in flight, drops the read data and
forwards the newest write data. After the sample domain leaves reset
and whenever a channel is enabled, the accumulators and the history are
filled with zeros before the channel runs.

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
     - 7.843 ns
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

.. list-table:: Sample clock tree, slow corner, ns (clock report on sign-off's parasitics, record runs of commits 95544a8 and 670477b)
   :header-rows: 1

   * - figure
     - aim
     - release 1.0
     - release 1.1
   * - buffer depth of the registers
     - 8
     - 10 to 13
     - 5 to 11 (most 9 to 11)
   * - earliest, mean and latest arrival
     - 1.64 mean, latest 1.70
     - 1.794, 1.906, 2.122
     - 1.656, 1.818, 1.972
   * - skew
     - 0.25
     - 0.328
     - 0.315

The builder adds levels where it balances its branches against the
deeper ones, so registers lie up to three levels below the aim, and
the southwest quadrant, whose loads spread over the whole quadrant,
is reached 0.12 to 0.15 ns after the two arms. Both aims are missed
and stand in the pending list.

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

