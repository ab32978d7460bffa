Integration notes
=================

``chert_svo`` is delivered as one flat hard block for the servo chip
top. This document gives what the top needs to place, power, clock and
time it. Behaviour at the ports is specified in :doc:`interface`.

Outline and placement
---------------------

The block is an L: a square of side D with its northeast quarter left
free for the servo front end and its ADCs. D is set by the floorplan
stage from the synthesized cell area at 62% utilization of the L core
(2842.56 um at CORRELATORS = 3, see the sizing and clock-gating records
in ``runs/``).
The free quarter is blocked for placement and on every routing layer
inside the block's bounding box. The abstract leaves it free on every
layer, so the top can place its own cells there (see Hand-off views).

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
(``make power-sources``). A coarser chip grid raises the block's drop,
and the figure must be taken again with the chip's real pitch. The
static IR-drop limit of 3% per rail applies to the whole supply path,
so the chip's grid above the block and the block's own drop share it.

Clocks and resets
-----------------

``smp_clk`` (127.5 MHz) and ``fab_clk`` (75 MHz) are asynchronous.
Both run at 25 MHz in scan shift. Every crossing inside the block is
synchronized, and its data path is bounded by one destination period.
The top needs no timing exception between the two clocks beyond its
own.

``fab_rst_n`` must be asserted asynchronously and released synchronously
to ``fab_clk``, as for any AHB slave. ``smp_rst_n`` may be released at
any time. Each reset must last at least 16 cycles of the slower clock
in use.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``smp_data``, ``smp_valid``
     - smp_clk
     - input 2.75 ns
   * - ``rec_data``, ``rec_valid``, ``rec_ready``
     - smp_clk
     - output 3.9 ns, input 3.9 ns
   * - ``ahb_*``, ``fab_rst_n``
     - fab_clk
     - input and output 6.0 ns
   * - every port in scan shift
     - both
     - input and output 10 ns

Inputs are taken as driven by ``sg13g2_buf_2`` (clocks by
``sg13g2_buf_8``) and outputs as loaded by 30 fF.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold sample-clock flip-flops and chain 15 the fabric-clock
flip-flops. ``scan_out`` is forced to 0 while ``scan_mode`` is 0. The
chain order of each build is written to ``build/pnr/scan_chains.txt``.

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
   * - ``chert_svo.lef``
     - the abstract, with the L outline
     - ``flow/abstract.tcl``, then ``scripts/lef_outline.py``
   * - ``chert_svo_slow.lib``, ``chert_svo_typ.lib``, ``chert_svo_fast.lib``
     - the timing view of each corner, functional mode
     - ``flow/timing_view.tcl``, one run for each corner
   * - ``chert_svo_slow.spef``, ``chert_svo_typ.spef``, ``chert_svo_fast.spef``
     - the routed wires of each corner
     - the same run as that corner's timing view
   * - ``chert_svo_func.sdc``, ``chert_svo_shift.sdc``
     - the constraints of both modes
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``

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

Each corner is written in a run of its own, with only that corner's
libraries loaded. With several corners loaded, the fast view would take
the slow corner's clock-to-output and hide hold misses at the top. The
run extracts the routed wires with the platform's extraction rules,
writes the SPEF, reads it back, and writes the timing model from it.

The views are written from a copy of ``constraints/func.sdc`` without
its ``set_driving_cell`` lines, made at build time in
``build/handoff/work/views.sdc``, because the assumed port driver would
otherwise count into every arc. The rest of the functional constraints
stays in force, the 5% derates included. ``scan_en``, ``scan_mode`` and
``scan_in`` are held at 0 there, so the scan ports carry no arcs, and
the shift mode has no timing view. Path exceptions with ``-to`` or
``-through`` are left out of the model. These are the delay bounds and
hold exceptions between the two clocks.

The kit's extraction rules hold one nominal model. As in sign-off, the
slow and fast SPEF files take that model with every capacitance scaled
by 1.12 and 0.88 (``scripts/scale_spef.py``), and the typical file keeps
it as extracted. Sign-off extracts its own parasitics, so timing from
these views can still differ slightly from the sign-off figures.

Abstract
~~~~~~~~

``chert_svo.lef`` gives the bounding box of the L, D by D, as its
``SIZE``, and the L itself as a polygon on the ``OVERLAP`` layer, read
from the ``DIEAREA`` of ``final.def``. The router's abstract obstructs
the notch on every layer, TopMetal2 included, and merges that
obstruction with the shapes of the block's own wires along the notch
edges. ``scripts/lef_outline.py`` removes the notch from the
obstructions of every layer on which the block has no wire or pin
inside the notch, and stops if a cell is placed there. On the current
layout that is every layer from ``LOCKED`` to TopMetal2, so the front
end can be placed and routed in the notch. Over the L the obstructions
of the router stay as written: the block's shapes on each layer, grown
until neighbours merge.
TopMetal2 carries no obstruction, so the chip's straps can cross the
block.

The 37 sample pins end 0.48 um inside the notch edges (Metal3 on the
west edge, Metal4 on the south edge). The grown shapes of the router
cover the gap between each of these pins and the edge on the pin's own
layer, so the script opens a strip as wide as the pin from the pin to
the edge. A trial route of four nets from the notch to ``smp_clk``,
``smp_data[0]``, ``smp_data[16]`` and ``smp_data[17]`` on this LEF
ended with no router violations. The chip top itself has not been
routed against it.

The constraints source ``/opt/signoff/sdc.tcl``, the sign-off helper
that gives ``at_mean_arrival``, so the top must read them where that
file exists.

Open points
-----------

- Only the functional mode has timing views.
- The obstructions over the L leave gaps that the top's router can use.
  In the trial route, one wire ran on Metal4 for about 1,100 um, 1 um
  inside the notch west edge. A top that must keep its wires off the
  block needs a routing blockage of its own over the L on Metal1 to
  TopMetal1.
