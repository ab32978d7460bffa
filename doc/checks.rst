Project checks
==============

The sign-off command judges the design. The checks below cover what it
does not: the scan chains, unknown values after reset, the floorplan
targets, the withdrawn macro and the macro count, the router's own markers, clock insertion
delay, the crossings under uneven synchronizer delays, the registers
behind the clock enables of release 2.1, and the macro power setting. Each was seen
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
register clock pins of each clock at the slow, typical and fast corners, the skew
between the earliest and latest register, and the arrival at every SRAM
clock pin. It fails when a clock has no tree buffer, or a register is
reached by no clock or has no arrival. The report also gives the
insertion delay at the port registers, those that a budgeted input
reaches or that reach a budgeted output, and the typical corner, for
the integration notes.

Synchronizer delay
------------------

A two-flop synchronizer can take a changing input one clock late, and a
reset released asynchronously can be taken at one clock edge or the
next. ``make sync-jitter`` runs the testbench on the RTL with
``rtl/svo_sync.sv`` replaced by ``tests/svo_sync_jitter.sv`` and
``rtl/svo_reset_sync.sv`` by ``tests/svo_reset_sync_jitter.sv``, models
with the same parameters and ports as the wrappers. The files are
swapped by name, so a copy of the RTL elsewhere, such as a revision's
under ``build/``, gets the models too; when the swap went by the
checkout's paths, the revision's copy kept both wrappers and the check
failed on it with "0 of 3 models" in every run (record run of commit
87850ef). Every draw follows the seed given to the simulator.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - model
   * - ``svo_sync`` on data (status, requests, acknowledges)
     - each bit's first stage takes a new value one clock late with a
       probability of 50% (``+sync_jitter``), never twice in a row, so a
       change takes two or three clocks
   * - ``svo_sync`` on a reset copy (``u_sync_sample_reset``,
       ``u_sync_fabric_reset``)
     - each change is moved with the same probability, half of the
       moved ones one clock late and half one clock early, so it lands
       after one, two or three clocks
   * - ``svo_reset_sync``
     - the sample domain leaves reset one, two or three clocks after
       ``smp_rst_n`` rises (25%, 50% and 25%), drawn for each release.
       The scan bypass is kept.

The reset copies are recognized by their instance names, which end in
``_reset``. At the end of a run each data synchronizer prints its count
of late changes, and the reset synchronizer and both reset copies print
their counts of early, nominal and late releases.

The runs ``crossings`` with both sweeps, ``resets`` and ``bus`` each
run with seeds 1 to 8, given to both the bench and the simulator. The
reset tests are in ``resets`` and ``crossings``:

- each reset alone in mid-traffic, with a transfer in the first fabric
  cycle after it ends (a CTRL read and a write after the fabric reset, a
  COUNTS read and a THRESH write after the sample reset);
- both resets together at the minimum length, once in traffic with the
  sample reset released up to two fabric cycles after the fabric reset
  and in 32 more trials with it released 0 to 31 eighths of a cycle
  after, each followed from the first cycle by a CTRL read and four
  sample-domain reads, the first of them after a random gap of 0 to 3
  cycles;
- eight sample reset releases timed against STATUS;
- each reset alone in every cycle of a configuration handshake and of
  a history read (the sweeps of ``crossings``).

With the models in, the sample domain may leave reset at the first
sample edge and SAMPLE_RESET may follow through one fabric flip-flop,
so the release timing check of ``resets`` is then bound by the first
sample edge and one fabric edge instead of the second and two. The bench
takes this from ``+sync_jitter``.

A run fails on a nonzero exit, a missing ``BENCH PASS``, no late data
change, or release counts from fewer than the three reset models, which
would mean a model was not built in. A run may see too few releases to
draw both ways (``bus`` has only the first reset), so the set fails as a
whole when no release at all came early or none came late. With the
reset synchronizer model left out, ``resets`` at seeds 1 and 2 failed on
two of three models, and ``bus`` at seed 1 alone failed with no early
release.

Two design copies show that the check sees what the plain bench does
not. Each passed the plain bench at seeds 1 to 8 and failed this check:

.. list-table::
   :header-rows: 1

   * - copy
     - plain bench
     - this check
   * - the history read's answer follows the captured data after one
       fabric clock instead of two (``settle`` loaded with 1 in
       ``svo_cdc_read``)
     - ``crossings`` sample sweep passes
     - sample sweep ends a read OKAY with cleared data at seeds 1, 5,
       6, 7 and 8
   * - ``u_sync_sample_reset`` starts at alive and the fabric side
       holds SAMPLE_RESET for a fixed two cycles after a fabric reset
       instead of waiting for the copy to show the sample domain up
     - ``resets`` passes (also at seeds 1 to 48)
     - after both resets a COUNTS read returns the STAMP_CAPTURE value
       of the read before, at seeds 2 and 5 (18 of seeds 1 to 48)

The second copy fails when the copy of the sample reset takes three
clocks to show a reset that was under way at the fabric release. A read
that starts on the stale value is then cancelled after the sample
domain has taken it. The same stimulus on the RTL of commit fa9b915,
whose copy started at alive with no hold, failed ``resets`` at seeds 1
to 8 of the plain bench (see V-1 in :doc:`design_review`).

The models make no glitch or value other than the old and the new one,
and they may move a change that came long before the edge, which a
flip-flop with a settled input does not do. An early change skips the
first stage, standing in for a release that the nominal count misses by
an edge. Reset assertion stays asynchronous and is not moved, and
``fab_rst_n``, which the chip releases synchronously, has no
synchronizer to move. Scan mode is not run under the models. The data
words of the qualified crossings arrive at once, since their bound is
the ``set_max_delay`` of the constraints. With the models in, the
two-clock hold of the read answer in ``svo_cdc_read`` is still the exact
margin: one clock fewer fails, as above.

Hand-off views
--------------

``make check-abstract`` places the abstract in a chip top of its own,
302.4 um larger on every side, and routes nets to four pins of each
edge that carries pins (west, south, notch west, notch south) and eight
nets that must pass the block, on Metal1 to TopMetal2. It fails on a
warning while the LEF is read, on a top wire or via inside the L below
TopMetal2 outside the pin paths, on a router violation, and on a pin
that its net does not reach. The L is read from the routed DEF, not
from the abstract under check. It failed on the abstract that the
earlier hand-off rule wrote (131 top shapes inside the L) and on a copy
of the new one with a strip of Metal3 obstruction removed.

``make check-views`` times a top that holds the block as one cell of
its Liberty view, for each mode and corner, with the port budgets at
the top's ports, and holds every port slack to flat timing of the
routed block with the project's constraints, within 10% of the clock's
insertion delay plus 20 ps. It also reads the hand-off constraints on
the routed block without the sign-off helper and requires the port
slacks of the project's constraints and no warning. It failed on a
read-back slack moved by 5 ps, on a top that did not derate the block,
and on an insertion delay file whose ``smp_clk`` mean of ``func`` at
the slow corner was raised by 0.3 ns (102 port slacks beyond
tolerance). The trial stops with an error when the insertion delay file
is missing, has no line for a clock or holds a value that is not a
number.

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

``make check-macros`` counts the SRAM macros of the 256x32 part in the
synthesized netlist, the routed netlist and the GDS (through every
level of cells below the top), and fails unless each holds eight
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and four
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and no other SRAM, with any
``RM_IHPSG13_2P_512x16`` or ``RM_IHPSG13_2P_512x32`` named as forbidden,
and on a file that it cannot read. On the routed netlist and GDS of
release 1.3 (record run of commit e7a2c34) it failed with four misses:
no 256x32 in either file and eight 512x16 in each.

Spare cells
-----------

``make spare-report`` reads a routed DEF and the cells that a revision
needs (``eco/rev2/needs.tsv``: name, kind, clock domain of a flip-flop,
and the instance or port it joins), and gives each need the nearest
free spare of its kind and domain in file order, by the distance between
cell centres. A spare is free while its inputs are on a spare tie net
and its outputs reach nothing but scan inputs. The domain of a spare
flip-flop is found from its clock pin back through the tree to a clock
port. The check fails when a need has no free spare within 200 um, and
stops with an error on a missing anchor, an unknown kind or a DEF that
it cannot read to its end. On the routed layout of release 1.2, which
has no spares, it failed on all 27 needs of the first revision. On the
first base layout with spares, which had no group at the read data
drivers, it failed on four of the six read data multiplexers (203 to
271 um), and the read data group was added. On the first layout of
release 2.2 (DEF 94968074) it failed on the multiplexer of bit 13
(205.9 um), and each half of the read data port got a group of its
own.

Clock enables and macro power
-----------------------------

``make gate-checks`` runs six runs of the locked testbench on the RTL
(workload, window, acquire, gaps, resets and crossings with the fabric
sweep) with ``tests/gate_checks.sv`` bound into the five modules whose
registers release 2.1 put behind new enables. Each checker keeps a
shadow of its registers as they would load in every cycle and compares
them in the cycles in which they are used: the divider and slot stages
of the peak search whenever their valid bit is set, the configuration
shadow registers against a model that writes each message one cycle
after it arrives, the tracker's copies and saturation delay in every
cycle, the trellis metrics and held value, and the accumulator's
capture stage whenever the write stage takes it. A run fails on any
checker error, and also when one of the five groups reports no compare,
so a checker that is not bound cannot pass. ``make gate-checks-closed``
forces one register of each group to hold its value from 60 us on, and
passes only when every group's checker then fails: the peak offset,
the configuration copy, a trellis metric of the tracker, the held
metric and the accumulator capture register each failed at its first
use.

``make acc-bench`` runs the accumulator testbench on the RTL, one run
for each accumulator case (short windows, servo traffic, the window
length change and the pull-in case), each passing only with BENCH PASS
as its last line.

``make port-tests`` runs the testbench's runs clear_stop, history_bound,
rearm and turn_off on the RTL of both parts, at 3 and 8 correlators,
sixteen runs, each passing only with BENCH PASS as its last line. With
``PORT_TESTS_RTL`` pointing at release 2.1's sources every run of the
first three failed (``runs/release-2.2.rst``), and the four turn_off
runs passed, since release 2.1 clears the tracker's record request as
the present RTL does. On a copy of the present RTL without that clear
the four turn_off runs failed (``runs/turn-off.rst``).

``make check-macro-power`` remakes the macro power setting from the last
sign-off run and fails when its rows differ from the committed
``signoff/chert_svo_256x32.macro_power.toml``. With the bank's row
changed to 0.910 mW it failed on the difference. The setting script
itself fails on a missing Liberty table, an unparsed condition, an
instance that the duty log or the power table lacks, or a port with no
counts, and failed on a duty log with one history macro left out.

Metal-only revision
-------------------

The checks of the metal-only revision of release 1.3 (the base's DEF
held to its release's sha256, the revision stage's report, and the
equivalence of the revision's netlist under the RTL names of its spare
flip-flops) are built from commit 7c8cd0d. From release 2.0 on the
revision's RTL is part of the sources, and those targets stop with the
commit to build them from. The spare report still reads the first
revision's needs (``eco/rev2/needs.tsv``) as the yardstick of a fix.

Results
-------

The release run of release 2.0 (commit 65892cb, the 256x32 part, routed
DEF 44b1a7c8) passed every check: floorplan (63.4% of the L core), route,
withdrawn macro, macro count, equivalence (the Lean checker accepted the
certificate), four-state reset, scan flush (16 chains over 1,531
cycles), synchronizer delay (32 of 32 runs, 1,373 releases moved early
and 1,294 late), abstract, timing views (2,298 port slacks, none beyond
tolerance), spare report (27 of 27 within 200 um) and clock report
(``runs/release-2.0.rst``). The tables below are those of the first
record run of the 512x16 part.

.. list-table:: Record run of commit 6a4d5a6, layout of that commit (``make signoff``)
   :header-rows: 1

   * - check
     - result
   * - equivalence, routed netlist
     - equivalent, with the hints of the synthesis stages (the Lean
       checker accepted the certificate)
   * - four-state reset, synthesized netlist
     - pass: 1,081 samples of the control outputs, none unknown
   * - scan flush
     - pass: chains 0 to 14 on ``smp_clk``, 1448 or 1449 flip-flops;
       chain 15 on ``fab_clk``, 1230
   * - floorplan
     - pass, 61.7% of the L core
   * - route
     - pass: no router or antenna marker, no negative slack
   * - withdrawn macro
     - pass
   * - synchronizer delay, reset releases moved too
     - pass: 32 of 32 runs, 1,331 releases moved early and 1,264 late
   * - abstract in a routing context
     - pass: 16 pins on four edges and 8 passing nets routed, no shape
       inside the L below TopMetal2, no router violation
   * - timing views and hand-off constraints
     - failed in the run: 402 of 2,298 port slacks beyond tolerance,
       with budgets counted from the midpoint of the view's clock tree
       paths; with the ``smp_clk`` budgets counted from the mean
       (commit 8440f1a), run again on that build: pass, largest
       difference 0.137 ns against 0.213 ns allowed (``shift`` slow
       setup of ``rec_data[40]``)

.. list-table:: Clock trees, extracted wires, ns (record run of commit 6a4d5a6)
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
     - 2315
     - 1.854
     - 1.991
     - 2.161
     - 0.307
   * - ``smp_clk``
     - fast
     - 21724
     - 2315
     - 0.758
     - 0.832
     - 0.933
     - 0.175
   * - ``fab_clk``
     - slow
     - 1230
     - 154
     - 0.982
     - 1.083
     - 1.192
     - 0.210
   * - ``fab_clk``
     - fast
     - 1230
     - 154
     - 0.415
     - 0.463
     - 0.518
     - 0.103

On the layout of commit 6a4d5a6 the 512x16 read clock pins arrive 0.17
to 0.46 ns before the mean register arrival at the slow corner, by
design, and the other SRAM clock pins within 0.13 ns of it. On the
layout of commit 670477b the SRAM clock pins arrived between 157 ps
before and 55 ps after the mean register arrival, where the layout of commit
1a0d084 had them all 52 to 163 ps early. The sample clock's skew grew
from 0.235 ns on that layout to 0.328 ns with the deeper tree of this
one (see the closure record in ``runs/``), and setup and hold still
pass in sign-off.
