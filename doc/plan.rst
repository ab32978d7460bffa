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

Synthesis turns every enable of four register bits or more into a
``sg13g2_slgcp_1`` clock gate, in both domains. It gates an enable only
where the asynchronous clear of its registers is timed, and in the
sample domain that clear passes the scan bypass of the reset
synchronizer from ``smp_rst_n`` and ``scan_mode``. Synthesis therefore
reads ``constraints/synth.sdc``, which times those two inputs on the
sample clock. Layout and sign-off read ``func.sdc``, in which
``smp_rst_n`` stays asynchronous with its ``set_max_delay``.
