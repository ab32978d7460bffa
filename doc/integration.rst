Integration notes
=================

``chert_svo`` is delivered as one flat hard block for the servo chip
top, in two parts that differ in the accumulator SRAM: the 512x16 part
(release 1.3) and the 256x32 part (releases 2.0 to 2.2). This document gives
what the top needs to place, power, clock and time it. Behaviour at the ports is specified in :doc:`interface`.

The 256x32 part
---------------

Release 2.0 is the part with each frame accumulator on two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (plan, section The 256x32
derivative). Release 2.1 is the same part with clock enables that take
its power in the workload from 88.47 to 66.37 mW, counted with the
macro accesses in full (plan, section Power recovery). Nothing that the
chip top sees at the ports changes in release 2.1, and its outline,
pins, supply pins, macros and hand-off set are those of release 2.0.
Release 2.2 mends three faults at the ports (:doc:`release`, Release
2.2). For the chip top, a sample-domain read of the bus now ends within
15 wait states at the rated clocks, where a history read could wait
without bound in the earlier releases. In the workload at 140 MHz at
the typical corner release 2.2 draws 66.72 mW with the macro accesses
counted in full (59.46 mW by sign-off's own count), 24.14 mW of it in
the clock network (release run of commit c6ae6b1, routed DEF sha256
0b4bcdd9). Its insertion delays below replace release 2.1's. A configuration
register takes its new value one sample clock later than in release
2.0 (:doc:`interface`, Crossings). Its ports, pin positions and sides, outline (a side of
2842.56 um, an L of 6.060 mm2), supply pins, clocks, resets, port
budgets and hand-off set are those of the 512x16 part that the rest of
this document describes, and the figures below replace that part's
where they differ. ``make handoff`` builds the 256x32 part's views; the
512x16 part's views are built from commit 7c8cd0d.

.. list-table:: Macros of the 256x32 part
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - place
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - 702.83 x 136.97
     - two a channel, facing each other across the channel's
       accumulator channel
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.5 x 118.8
     - one a channel, the two of an arm facing one history channel

The macros stand in one column against the west edge of the northwest
arm (channels 1 and 0, y 1,685.9 to 2,824.6 um) and one against the east
edge of the southeast arm (channels 3 and 2, y 15.1 to 1,153.8 um). They
take 1.143 mm2 (1.081 mm2 in the 512x16 part), none is rotated, and
each obstructs Metal1 to Metal4 over its area. The IR-drop feed points
are listed in ``signoff/chert_svo_256x32.power.toml``; the grid and its
feed points are those of the 512x16 part.

.. list-table:: Insertion delay of the 256x32 part, ns (release 2.2, routed DEF sha256 0b4bcdd9, sign-off's parasitics)
   :header-rows: 1

   * - clock
     - corner
     - all registers, min / mean / max
     - port registers, min / mean / max
   * - ``smp_clk``
     - slow
     - 1.930 / 2.140 / 2.470
     - 1.954 / 2.085 / 2.201
   * - ``smp_clk``
     - typ
     - 1.214 / 1.350 / 1.611
     - 1.246 / 1.318 / 1.408
   * - ``smp_clk``
     - fast
     - 0.802 / 0.896 / 1.102
     - 0.830 / 0.878 / 0.952
   * - ``fab_clk``
     - slow
     - 0.977 / 1.051 / 1.139
     - 0.977 / 1.051 / 1.139
   * - ``fab_clk``
     - typ
     - 0.611 / 0.670 / 0.730
     - 0.611 / 0.671 / 0.730
   * - ``fab_clk``
     - fast
     - 0.402 / 0.450 / 0.491
     - 0.402 / 0.451 / 0.491

The 256x32 part has no read clock lead. In release 2.2
its macro clock pins arrive at 2.085 to 2.381 ns at the slow corner
(release 2.1: 2.106 to 2.235 ns), inside the range of the registers.
A word is read at the edge after the edge that wrote it under the same
conditions as in the 512x16 part: with WIN_LEN of 4 or less, never with
5 or more, and never in the servo format's window of 512 samples
(section Clocks and resets below gives the cases). The two edges are a
full period apart, less the write clock's lateness against the read
clock of the same bank, which is at most 0.003 ns on the release 2.2
layout at the slow corner without derates (clock report on
sign-off's parasitics), so the read follows the write by
about 7.14 ns, against 6.405 ns in the 512x16 part of release 1.2.

The scan chains of release 2.2 hold 1,459 or 1,460 flip-flops each on
``smp_clk`` (chains 0 to 14) and 1,260 on ``fab_clk`` (chain 15).

Outline and placement
---------------------

The block is an L: a square of side D with its northeast quarter left
free for the servo front end and its ADCs. D is set by the floorplan
stage from the synthesized cell area at 62% utilization of the L core,
rounded up to a multiple of 60.48 um. It is 2842.56 um at
CORRELATORS = 3 on the layout of the record run of commit 264dbae
(``runs/signoff-8.rst``), as on the earlier layouts of the sizing and
clock-gating records in ``runs/``.
The free quarter is blocked for placement and on every routing layer
inside the block's bounding box. The abstract leaves it free on every
layer, so the top can place its own cells there (see Hand-off views).

The top needs no placement keep-out around the L. The block keeps its
own cells, rails and supply straps at least 15 um inside every edge of
the L (the core margin), so a top cell that abuts the edge meets none
of them. The abstract obstructs Metal1 to TopMetal1 up to the edge, so
the top's router keeps its spacing from the block by itself. The pins
sit on the edge, on Metal3 and Metal4. Along the edges that carry them
(the west edge, the south edge west of the macros, and both notch
edges) the top should leave about 10 um free of its own blockages and
wide wires, so that every pin is reached on its own layer without a
detour. The sample pins also set the input budget of 2.75 ns, which
assumes the ADCs abut the notch.

The sample pins lie on the two inner edges of the notch, so the ADCs
abut them: head module 0 (channels 0 and 1) on the notch west edge with
``smp_clk`` next to the inner corner, head module 1 (channels 2 and 3)
on the notch south edge. Bus, record, fabric clock and resets are on
the west edge, and scan on the south edge west of the macros.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS,
2.2 um wide at a 75.6 um pitch. Inside the block Metal1 rails carry the
standard cells, and Metal5 straps at a 20.16 um pitch cross every SRAM
to reach its Metal4 supply bars. The block uses nothing on TopMetal2,
which belongs to the chip.

The chip is expected to run horizontal TopMetal2 straps over the block
and to join them to the block's TopMetal1 pins where they cross. Static
IR drop at the block level is judged with feed points at those
crossings. The chip grid is not known yet, so its straps are taken at
a pitch of 150 um for each net, VDD from 37.5 um and VSS from 112.5 um
above the block's bottom edge. That gives 532 feed points on each net,
listed in ``signoff/chert_svo.power.toml``, which
``scripts/power_sources.py`` writes from the routed DEF
(``make power-sources``). With them the record run of commit 264dbae
gives a worst drop of 0.10% (1.22 mV, on VDD).

The static IR-drop limit of 3% per rail applies to the whole supply
path, and the chip's drop and the block's add. The block takes 0.5% of
it (6 mV), from the TopMetal2 crossings to its cells, and leaves 2.5%
to the chip's pads and grid. The block stays within its share as long
as the chip's TopMetal2 straps of each net are at most 900 um apart and
cross every TopMetal1 strap of the block, wherever they fall. The
sign-off IR check alone, run on the routed DEF of commit 264dbae with
feed points at a 900 um pitch (first VDD strap at 600 um, the phase
that leaves the longest unfed strap ends, as in the IR-drop bound
record in ``runs/``), gave 0.36% (4.35 mV) on VSS and 3.27 mV on VDD.
The plan derives the share and the pitch. ``scripts/power_sources.py``
takes the chip's real pitch and first strap (``--pitch``, ``--first``),
and stops if a block strap is left without a crossing. The figure must
be taken again with the chip's real grid.

Clocks and resets
-----------------

``smp_clk`` (140 MHz) and ``fab_clk`` (75 MHz) are asynchronous.
Both run at 25 MHz in scan shift. Every crossing inside the block is
synchronized, and its data path is bounded by one destination period.
The top needs no timing exception between the two clocks beyond its
own.

The constraints set the ``smp_clk`` period to 7.142 ns, and the block
is signed off there. The same block serves a 127.5 MHz part
(7.843 ns) without change, because its register paths only gain time
at the longer period, the port budgets below are absolute times, and
hold does not depend on the period (plan, section Speed grade of
140 MHz). The hand-off views and constraints are the same for both
parts, and a top of the slower part only sets its own clock period.

``fab_rst_n`` must be asserted asynchronously and released synchronously
to ``fab_clk``, as for any AHB slave. ``smp_rst_n`` may be released at
any time. Each reset must last at least 16 cycles of the slower clock
in use, 213 ns in functional use and 640 ns in scan shift. After a
fabric reset, SAMPLE_RESET reads 1 and sample-domain reads end with
ERROR for at least two fabric cycles (see :doc:`interface`).

The clock ports are taken as driven by ``sg13g2_buf_8``. With the
block's own pin load that gives a transition at the pin of 0.059,
0.039 and 0.027 ns on ``smp_clk`` and 0.137, 0.077 and 0.039 ns on
``fab_clk`` at the slow, typical and fast corners (sign-off timing of
the record run of commit 264dbae, both modes). The timing views take
the top's real transition instead. ``smp_clk`` drives the three trunk
buffers of the sample clock, which stand beside the pin (plan, section
Clock distribution).

The insertion delay from each clock port to the register clock pins,
without derates, on the parasitics that sign-off extracted, is given
below (``make clock-report``). Port budgets count from the mean at
the registers. The port registers are those that a budgeted input
reaches or that reach a budgeted output, and the top balances its own
registers that talk to the block against their mean.

.. list-table:: Insertion delay, ns (record run of commit 264dbae, sign-off's parasitics)
   :header-rows: 1

   * - clock
     - corner
     - all registers, min / mean / max
     - port registers, min / mean / max
   * - ``smp_clk``
     - slow
     - 1.642 / 1.899 / 2.083
     - 1.660 / 1.958 / 2.058
   * - ``smp_clk``
     - typ
     - 1.030 / 1.196 / 1.305
     - 1.061 / 1.238 / 1.296
   * - ``smp_clk``
     - fast
     - 0.677 / 0.792 / 0.888
     - 0.712 / 0.823 / 0.857
   * - ``fab_clk``
     - slow
     - 0.955 / 1.064 / 1.169
     - 0.955 / 1.066 / 1.169
   * - ``fab_clk``
     - typ
     - 0.606 / 0.675 / 0.745
     - 0.606 / 0.676 / 0.745
   * - ``fab_clk``
     - fast
     - 0.405 / 0.448 / 0.493
     - 0.405 / 0.449 / 0.493

The read clock pins (``A_CLK``) of the eight 512x16 macros are clocked
ahead of their capture registers by design (plan, sections Clock
distribution and Speed grade of 140 MHz). At the slow corner they
arrive at 1.105 to 1.456 ns, 0.44 to 0.79 ns before the registers'
mean. The write clock pins and the 256x64 macros arrive within 0.14 ns
of the mean.

Because of that lead, a 512x16 word read at the edge after the edge that
wrote it must come out of the macro in less than a full period (6.405 ns
at the slow corner in release 1.2), and the macro's model gives no
figure to check this against. The accumulator reads such a word only
with short windows. A read at edge E meets the write that the macro
takes at edge E-1, which belongs to the read at edge E-4, and the writes
of edges E and E+1 are forwarded instead. With WIN_LEN of 5 or more
(values above 512 act as 512) the case never arises. With WIN_LEN of 4
it arises when samples are read at five consecutive edges, 12 of every
16 reads at nominal speed with ``smp_valid`` held at 1. With WIN_LEN of
3 it arises when the reads at edges E-4 and E have exactly one edge
without a sample between them, 3 of every 16 reads at nominal speed.
With WIN_LEN of 0, 1 or 2 (all act as 2) it arises when exactly two of
the three edges between have no sample, which needs gaps in
``smp_valid``, a phase correction that removes a strobe, or a tape
below about 71% of nominal speed. The zero fill never meets a read,
since a channel accepts samples only after its fill has ended. The
burst window of the servo format is 512 samples, WIN_LEN's reset value,
so the case does not arise in normal operation. These cases come from the RTL of the
accumulator and a cycle model of its offset, forward and write
registers over every pattern of 10 cycles, not from a simulation of the
RTL.

The sample clock reaches 171 port registers. Almost every fabric
register lies behind the AHB address and write decode, so 1,174 of the
1,230 count as port registers.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's
registers. The hand-off constraints give each budget as a plain number
from a reference register of its clock (see Constraints under Hand-off
views). These are the numbers that they hold, in ns:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, max / min
     - ``shift``, max / min
   * - ``smp_data``, ``smp_valid``
     - smp_clk
     - input 2.75 / 0.0
     - input 10.0 / 0.0
   * - ``rec_ready``
     - smp_clk
     - input 3.9 / 0.0
     - input 10.0 / 0.0
   * - ``rec_data``, ``rec_valid``
     - smp_clk
     - output 3.9 / 0.0
     - output 10.0 / 0.0
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - fab_clk
     - input 6.0 / 0.0
     - input 10.0 / 0.0
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - fab_clk
     - output 6.0 / 0.0
     - output 10.0 / 0.0
   * - ``fab_rst_n``
     - fab_clk, both in ``shift``
     - input 6.0 / 0.0
     - input 10.0 / 0.0 on each clock
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``smp_rst_n``
     - both
     - none
     - input 10.0 / 0.0 on each clock
   * - ``scan_out``
     - both
     - none
     - output 10.0 / 0.0 on each clock

In ``func``, ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0
by case analysis, and ``scan_out`` is then quiet. ``smp_rst_n`` reaches
only reset synchronizers, so its wire is bounded to 7.142 ns from the
port (``set_max_delay``) and it has no hold check. In ``shift``,
``scan_mode`` is held at 1.

Inputs are taken as driven by ``sg13g2_buf_2`` (clocks by
``sg13g2_buf_8``) and outputs as loaded by 30 fF.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. In the
512x16 part from the 1.3 base on, chains 0 to 14 hold the 21,824
sample-clock flip-flops, 1,454 or 1,455 each, and chain 15 the 1,248
fabric-clock flip-flops.
These counts include the 100 and 18 spare flip-flops, which shift like
the others and hold 0 in functional use until a revision takes them. ``scan_out`` is forced to 0
while ``scan_mode`` is 0. The chains are stitched by placement after the
first global placement, so the order changes with every layout. The
hand-off set carries the order of its own layout in
``chert_svo_scan_chains.txt``: one line per flip-flop with the chain,
its position counted from ``scan_in``, the instance and its clock.

Revisions in the metal layers
-----------------------------

From the 1.3 base on, the block carries 738 spare cells in 55 groups
(plan, section Spare cells and metal-only revisions), so that a later
fix can be made in the metal masks alone. A revision keeps every cell
in its place, the clock tree, the pins and the outline, and changes
wires and vias of Metal1 to Metal4 only. Metal5 and TopMetal1, which
carry the block's grid and its supply pins, stay as drawn, so the
chip's own layers above the block are not touched. The abstract of a
revision has the base's outline, pins and obstructions, and its timing
views are written anew.

Release 1.3 is revision 2 of the block. It reads 0x02 in the REVISION
field of ID and gives the four channels' record-loss flags in STATUS
bits 13:10 (:doc:`interface`, Registers). Software can then watch for
lost records on all channels with one fabric read of STATUS and read
COUNTS of a channel only when its flag is set. A flag stays set until
the channel is enabled again and starts clearing, or until the sample
domain is reset. Revision 1 (releases 1.0 to 1.2 and the 1.3 base)
reads 0 in those bits.

``make signoff`` judges release 1.3 and writes its hand-off set into
``build/rev2/handoff/``. ``make signoff REVISION=`` judges the base and
writes ``build/handoff/``.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff/``, from ``build/pnr/final.odb`` and ``final.def``. No
view is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``chert_svo.gds``
     - the merged layout, cells and SRAMs included
     - copy of ``build/pnr/final.gds``
   * - ``chert_svo.v``
     - the routed netlist without fill cells
     - copy of ``build/pnr/final.v``
   * - ``chert_svo.odb``
     - the routed database, for the router that wrote it
     - copy of ``build/pnr/final.odb``
   * - ``chert_svo.def``
     - the routed design in DEF, fill cells included, for other tools
     - copy of ``build/pnr/final.def``
   * - ``chert_svo_scan_chains.txt``
     - the scan order of this layout
     - copy of ``build/pnr/scan_chains.txt``
   * - ``MANIFEST.txt``
     - every file above with its size and sha256, and the commit that
       built them
     - ``scripts/handoff_manifest.py``
   * - ``chert_svo.lef``
     - the abstract: L outline, obstructions and antenna figures
     - ``flow/abstract.tcl``
   * - ``chert_svo_func_slow.lib``, ``chert_svo_func_typ.lib``,
       ``chert_svo_func_fast.lib``, ``chert_svo_shift_slow.lib``,
       ``chert_svo_shift_typ.lib``, ``chert_svo_shift_fast.lib``
     - the timing view of each mode and corner
     - ``flow/timing_view.tcl``, one run for each view
   * - ``chert_svo_MODE_CORNER_insertion.tsv``, one for each timing view
     - the mean, earliest and latest insertion delay of both clocks
     - ``flow/timing_view.tcl``, in the run that writes the view
   * - ``chert_svo_slow.spef``, ``chert_svo_typ.spef``, ``chert_svo_fast.spef``
     - the routed wires of each corner, for both modes
     - ``flow/view_spef.tcl``, one extraction scaled to each corner
   * - ``chert_svo_func.sdc``, ``chert_svo_shift.sdc``
     - the constraints of both modes, without the sign-off helper
     - ``scripts/handoff_sdc.py``, with the registers of ``flow/reference_pins.tcl``

The GDS holds no metal fill, which the chip adds over the whole die,
and its metal density was not checked. The netlist has no supply ports
and no fill cells, and the DEF and the database hold the whole layout.
The Liberty views, the abstract and the constraints each list below
what they leave out.

The corners take these libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``

Timing views
~~~~~~~~~~~~

There is one view for each mode and corner, written in a run of its own
with only that corner's libraries loaded. With several corners loaded,
the fast view would take the slow corner's clock-to-output and hide hold
misses at the top. A run reads the corner's SPEF and a copy of the
mode's constraints without its ``set_driving_cell`` lines
(``build/handoff/work/views_func.sdc`` and ``views_shift.sdc``), because
the assumed port driver would otherwise count into every arc.

Each view is one cell, ``chert_svo``, and holds:

- a setup and a hold arc from every timed input to its clock, with the
  recovery and removal checks of the resets written as setup and hold,
- a clock-to-output arc to every timed output, by clock transition and
  output load, with the early delay in the group that carries an
  ``sdf_cond`` and the late delay in the other,
- ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``smp_clk``
  and ``fab_clk``, the derated insertion delay to the earliest and the
  latest register,
- ``min_pulse_width`` and ``minimum_period`` on both clocks,
- the capacitance of every pin, and the transition and load limits.

In the ``shift`` views, ``scan_en`` has arcs to both clocks, ``scan_in``
and ``scan_out`` to the clock of their chain, and each reset to its own
domain. The fast views carry a hold arc on every input that has a hold
check.

The views leave out:

- On-chip variation. The arcs are nominal, and the early and late
  groups differ by a few ps only, although the run sets the 5%
  derates. A top must derate the block's instance as it derates any
  cell, which makes the clock-to-output arcs pessimistic by about the
  derate on the insertion delay and leaves setup and hold at nominal.
- The mean insertion delay, from which the budgets count. The run that
  writes each view measures it and writes it into the view's insertion
  delay file (see Insertion delay files). The table below gives it for
  the layout of the record run of commit 264dbae. For ``fab_clk`` the
  midpoint of the two clock tree paths at the slew that reaches the pin
  stands in for it within 60 ps. For ``smp_clk`` it does not. The
  earliest clock pins are the 512x16 read clocks, ahead of the
  registers by design, and the midpoint lies 0.27 ns below the mean at
  the slow corner. A top counts the ``smp_clk`` budgets from the mean
  of the insertion delay file of its mode and corner.
- Path exceptions with ``-to`` or ``-through``. These are the delay
  bounds and hold exceptions between the two clocks, inside the block.
- The 7.142 ns bound on the wire of ``smp_rst_n`` in ``func``, which the
  view writes as a setup arc against ``smp_clk``. The top must bound
  that wire itself, to 7.142 ns for either part.
- Ports held by case analysis (the scan ports in ``func``, ``scan_mode``
  in both modes) and the AHB inputs that no cell reads (``ahb_hburst``,
  ``ahb_hprot``, ``ahb_htrans[0]``). These have no arcs.
- Power, leakage and noise.

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion delay, slow / typ / fast (ns, as in the files)
   * - smp_clk
     - 1.8345 / 1.1567 / 0.7687
   * - fab_clk
     - 0.9445 / 0.6141 / 0.4154

The SPEF files are extracted once from ``final.def`` by OpenROAD with
the platform's extraction rules, as sign-off does, because the router's
own extraction gave the clock nets 35 to 45% less resistance than
sign-off's. That comparison was made on the layout of commit 3825674
(timing views record in ``runs/``) and was not renewed on the release
1.2 layout, whose record run makes no such comparison. The kit's rules
hold one nominal model, so the slow and fast files scale every
capacitance by 1.12 and 0.88 (``scripts/scale_spef.py``), and the
typical file keeps it as extracted.

``make check-views`` times a top that holds the block as one cell of
its view, with the budgets of the table in Timing budgets at the top's
ports, each counted from ``mean_ns`` of the view's insertion delay file
for ``smp_clk`` and from the midpoint of the view's clock tree paths
for ``fab_clk``. Its port slacks are held to flat timing of the routed
block with the project's constraints. They must agree within 10% of the
clock's insertion delay plus 20 ps, which covers the nominal arcs, the
reference register and the table lookup. In the record run of commit
264dbae the check compared 2,298 port slacks with no failure. The
largest difference was -0.132 ns against 0.203 ns allowed, on the setup
of ``rec_data[7]`` at the slow corner (``runs/signoff-8.rst``).

The reference of each clock was chosen on the layout of the record run
of commit 6a4d5a6 (``runs/signoff-7.rst``). Counted from the midpoint
for both clocks, 402 of the 2,298 port slacks failed there, all on
``smp_clk`` ports and up to 0.245 ns apart against 0.202 ns allowed.
Counted from the mean for both, 68 ``fab_clk`` ports failed by up to
11 ps. These two counts were not renewed on the release 1.2 layout,
because its record run times each clock from its own reference only.
On the release 1.2 layout the ``smp_clk`` midpoint lies further below
the mean than on that of commit 6a4d5a6 (0.27 ns against 0.11 ns at the
slow corner), so the choice stands.

Insertion delay files
~~~~~~~~~~~~~~~~~~~~~

Each timing view comes with ``chert_svo_MODE_CORNER_insertion.tsv``
(``chert_svo_func_slow_insertion.tsv`` beside
``chert_svo_func_slow.lib``), written by the same run. The file is
tab-separated. Its first line holds the column names, and each
following line holds one clock:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``clock``
     - ``smp_clk`` or ``fab_clk``
   * - ``corner``
     - ``slow``, ``typ`` or ``fast``, as in the file name
   * - ``mean_ns``
     - the mean insertion delay, from which the port budgets count
   * - ``earliest_ns``
     - the insertion delay of the earliest clock pin
   * - ``latest_ns``
     - the insertion delay of the latest clock pin

The delays are in ns from the clock port, on the corner's SPEF. Each
clock pin counts midway between its early and late arrival under the
derates of the constraints. All three columns cover the register and
SRAM clock pins that the sign-off helper counts in its mean, each on
the clock's rising edge. The earliest ``smp_clk`` pin is therefore a
512x16 read clock. The clock trees are the same in both modes, so the
two files of a corner hold the same figures.

Constraints
~~~~~~~~~~~

The project's constraints place each port budget with
``at_mean_arrival``, a procedure of the sign-off command that a chip
team does not have. The hand-off constraints are written by
``scripts/handoff_sdc.py``, which copies the mode's constraints line by
line, with every exception and its reason, and gives each budget as
``-clock CLOCK -reference_pin PIN`` with the number of the source. PIN
is the clock pin of the register nearest the mean clock arrival at the
slow, typical and fast corners at once, as ``flow/reference_pins.tcl``
finds it on the routed block with the helper loaded. Each file opens
with a line that says that it is generated and by what, and the
comment above the budgets names both registers.

A reference pin is kept, not a number with the insertion delay added,
because a team that times the block netlist then gets the right
reference at every corner from one file, and after any change to the
clock tree. A number would hold one corner's insertion delay only. On
the layout of the record run of commit 264dbae the chosen register lies
within 0.9 ps of the mean on ``smp_clk`` and within 2.3 ps on
``fab_clk`` at every corner. Sign-off picks a register for each corner
alone.

Read on the routed block without the helper, the hand-off constraints
give no warning and the port slacks of the project's constraints.
``make check-views`` repeats that check for both modes.

Timers differ in which arrival at a reference pin they take. OpenSTA,
which sign-off runs, takes the late arrival for setup and the early one
for hold, without reconvergence credit. The router's timer takes the
early arrival for setup and the late one for hold, with credit, which
moved the slack of ``rec_valid`` by about 50 ps at the fast corner on
the layout of commit 3825674 (timing views record in ``runs/``). That
figure was not renewed on the release 1.2 layout, whose record run
makes no such comparison. A team that times with
another timer should compare one output port against the flat slack
that ``make check-views`` gives on the same layout.

Abstract
~~~~~~~~

``chert_svo.lef`` is a ``CLASS BLOCK`` macro written from
``final.odb``. Its ``SIZE`` is the bounding box of the L, D by D, and
the L itself is a polygon on the ``OVERLAP`` layer, taken from the die
area of the routed block.

Every routing layer from the lowest to the highest that holds a shape of
the block is obstructed over the whole L. The layers are found from the
block's routing range, its special wires and the pins and obstructions
of its cells and SRAMs, which gives Metal1 to TopMetal1. The notch is
free on every layer, so the front end can be placed and routed there,
and TopMetal2 is free over the whole block for the chip's straps.
``flow/abstract.tcl`` stops if a cell, wire or special wire of the
block lies in the notch.

The obstruction is cut back only at the pins:

- Each signal pin keeps a path on its own layer, as wide as the pin,
  from the pin to the nearest edge of the L. The pins on the west and
  south edges touch the edge. The 37 sample pins end 0.48 um inside the
  notch edges (Metal3 on the west edge, Metal4 on the south edge), so
  their path also covers that gap. The script stops if another net of
  the block has a shape within spacing of such a path.
- The TopMetal1 straps of VDD and VSS stay as pin shapes, to be joined
  from TopMetal2.

Around each path and strap the obstruction keeps the spacing that the
layer asks of a wide shape along it (0.21 um or 0.24 um on Metal3 and
Metal4 by the length of the path, and 1.64 um on TopMetal1), so the
abstract is legal on its own. No wire of the top fits into these gaps.

Each signal pin carries the antenna figures of the block's side of its
net, summed over the cells that the net reaches inside the block:

.. list-table:: Antenna figures (abstract of the record run of commit 264dbae)
   :header-rows: 1

   * - keyword
     - value
     - pins
   * - ``ANTENNAGATEAREA``
     - gate area of every cell input on the net, from the cells' LEF, under ``ANTENNAMODEL OXIDE1``
     - 114
   * - ``ANTENNADIFFAREA``
     - diffusion area of the driver and of any antenna diode on the net
     - 125
   * - ``ANTENNAPARTIALMETALAREA``
     - metal area of the net's own wire and pin, for each layer that carries it
     - 237

Gate and diffusion areas are given on the pin's layer. The kit's rules
are cumulative area ratios on metal and plain ratios on cuts, so side
and cut areas are not given. Ten inputs carry both a gate and a
diffusion area, since the block placed a diode on their net. The eight
AHB inputs that the slave ignores (``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``) reach no cell and carry the metal area of the pin
alone. With these
figures the top's router counts the block's gates on every net that
crosses the edge.

``make check-abstract`` routes the abstract in a small chip top of its
own and fails on a top wire or via inside the L below TopMetal2 outside
the pin paths, on a router violation, on a pin that its net does not
reach, and on a warning while the LEF is read. Its context and results
are in the abstract routing check record in ``runs/``.

Open points
-----------

- The chip top has not been routed against the abstract, and no
  antenna check of the merged chip layout has used its figures. In the
  record run of commit 264dbae the routing check joined 16 of the 237
  signal pins.
- IR drop was taken with assumed chip straps (150 um a net) and bounded
  at 900 um. It must be taken again with the chip's real grid.
- The block carries no metal fill, and density was not checked.
- The Liberty arcs are nominal, so the top must derate the block's
  instance. In ``shift`` the ports timed against both clocks
  (``scan_en``, ``scan_in``, ``scan_out`` and the resets) were left out
  of the comparison with flat timing.
- Timers differ in the arrival that they take at a ``-reference_pin``
  (see Constraints).
