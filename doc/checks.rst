Project checks
==============

The sign-off command judges the design. The checks below cover what it
does not: the scan chains, unknown values after reset, the floorplan
targets, the withdrawn macro, the router's own markers, clock insertion
delay, and the crossings under uneven synchronizer delays. Each was seen
to fail on a bad input before it was relied on. ``make signoff`` runs
them after the sign-off command, and CI runs those that need no
simulation of the routed netlist.

The block is laid out as one level with no hardened partition, so the
sign-off command's timing of the routed netlist is already flat, and no
separate flat-timing script is needed.

Equivalence
-----------

``make equiv`` proves the routed netlist equal to the RTL of
``design.json`` with scan held off (``scan_en`` and ``scan_mode`` at 0).
``scan_out`` is left out of both designs, because the RTL ties it low
and layout joins it to the chains. The netlist may power up in any
state, and every such state must act as a state of the RTL. The macros
are compared at their pins. Glitches on clocks and resets are not
judged, since the two clocks are asynchronous, and crossings are left to
sign-off. The check has a wall-clock budget of 600 s, and only a proof
passes.

Four-state reset check
----------------------

``make xcheck`` simulates the synthesized netlist in four states with
the PDK's cell and SRAM models, without delays, from an all-X start.
Both resets are held for 16 fabric cycles and released together. The
design then idles for 400 fabric cycles with the bus idle and
``rec_ready`` low. From the release on, ``rec_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out`` are sampled at every
falling edge of both clocks, and any X or Z fails the run. The testbench
is ``tests/xcheck_tb.sv``.

Scan flush
----------

``make scan-flush`` simulates the routed netlist in four states with the
PDK's cell models and the SRAM models, in shift mode: ``scan_mode`` and
``scan_en`` at 1, both resets released, both clocks at 40 ns. Every
chain is shifted at once with its own pattern: five ones as a marker, a
zero, the chain index in four bits, a zero, then 0011 repeating, for the
longest chain plus 75 cycles. A chain passes when the marker reaches its
``scan_out`` after exactly the length that the scan stitch lists, and
every later bit matches with no unknown value. After the flush
``scan_mode`` is lowered and every ``scan_out`` must read 0. The run has
no delays, so shift timing is left to static timing in the ``shift``
mode. Capture cycles are not simulated.

Clock trees
-----------

``make clock-report`` times the routed database with propagated clocks
and without derates, on wires extracted from the routing or on the SPEF
of sign-off where it is given. It reports the insertion delay at the
register clock pins of each clock at the slow and fast corners, the skew
between the earliest and latest register, and the arrival at every SRAM
clock pin. It fails when a clock has no tree buffer, or a register is
reached by no clock or has no arrival.

Synchronizer delay
------------------

A two-flop synchronizer can take a changing input one clock late.
``make sync-jitter`` runs the testbench on the RTL with
``rtl/svo_sync.sv`` replaced by ``tests/svo_sync_jitter.sv``, a model
with the same parameters and ports in which each bit's first stage
takes a new value one clock late with a probability of 50%
(``+sync_jitter``), never twice in a row, so a crossing takes two or
three clocks. The runs ``crossings`` with both sweeps, ``resets`` and
``bus`` each run with seeds 1 to 8, given to both the bench and the
simulator. A run fails on a nonzero exit, a missing ``BENCH PASS``, or
no late change at all, which would mean the model was not built in.

On a copy of the RTL in which the history read's answer follows the
captured data after one fabric clock instead of two (``settle`` loaded
with 1 in ``svo_cdc_read``), the sample sweep of ``crossings`` ended a
read OKAY with cleared data at seeds 1, 2 and 3 under this check, while
the same copy passed the plain sample sweep at seeds 1 to 8.

The model delays only the first stage. It does not delay the reset
synchronizer, it makes no glitch or value other than the old one, and
it may delay a change that came long before the edge. The data words of
the qualified crossings arrive at once, since their bound is the
``set_max_delay`` of the constraints. With the model in, the two-clock
hold of the read answer in ``svo_cdc_read`` is the exact margin: one
clock fewer fails, as above.

Floorplan, routing and withdrawn macro
--------------------------------------

``make check-floorplan`` holds the placed design and the flow settings
to the floorplan: the L outline and its grid, utilization measured on
the L core (57% to 72%), nothing in the notch and the notch blocked on
every layer, macro groups, orientations and positions, pin sides and
layers, signal layers Metal1 to Metal5, nothing on TopMetal2, and no
flip-flop left without scan.

``make check-route`` reads the router's report and fails on any router
or antenna marker, and on negative setup or hold slack in any mode and
corner of the flow's own timing, unless ``signoff/pending`` lists the
key ``route``.

``make check-withdrawn`` fails if ``RM_IHPSG13_2P_512x32`` appears in
the synthesized netlist, the routed netlist or the GDS, and on any file
that it cannot read.

Results
-------

.. list-table:: Commit 1a0d084, layout of that commit (``make signoff``)
   :header-rows: 1

   * - check
     - result
   * - equivalence, routed netlist
     - equivalent: 99 outputs and 2,600 macro pins compared, 28 s
   * - four-state reset, synthesized netlist
     - pass: 1,081 samples of the control outputs, none unknown
   * - scan flush
     - pass: chains 0 to 14 on ``smp_clk``, 1448 or 1449 flip-flops;
       chain 15 on ``fab_clk``, 1230
   * - floorplan
     - pass, 62.1% of the L core
   * - route
     - pass: no router or antenna marker, no negative slack
   * - withdrawn macro
     - pass
   * - synchronizer delay (commit 04dbf45)
     - pass: 32 of 32 runs

.. list-table:: Clock trees, extracted wires, ns (commit 1a0d084)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - clock gates
     - min
     - mean
     - max
     - skew
   * - ``smp_clk``
     - slow
     - 21724
     - 3093
     - 1.391
     - 1.487
     - 1.626
     - 0.235
   * - ``smp_clk``
     - fast
     - 21724
     - 3093
     - 0.604
     - 0.656
     - 0.745
     - 0.141
   * - ``fab_clk``
     - slow
     - 1230
     - 211
     - 0.795
     - 0.828
     - 0.864
     - 0.069
   * - ``fab_clk``
     - fast
     - 1230
     - 211
     - 0.345
     - 0.359
     - 0.374
     - 0.029

The SRAM clock pins arrive between 163 ps and 52 ps early against the
mean register arrival at the slow corner, which gives the 512x16 read
path its useful skew. The sample clock's skew grew from 0.151 ns to
0.235 ns at the slow corner once its 3,093 clock gates were added, and
setup and hold still pass with margin in sign-off.
