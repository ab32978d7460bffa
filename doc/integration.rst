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
(2903.04 um at CORRELATORS = 3, see the sizing record in ``runs/``).
The free quarter is blocked for placement and on every routing layer
inside the block's bounding box, and the abstract marks it blocked on
every layer. The top may place its own cells in the notch only where
its LEF view allows it (see Open points).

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
crossings. The static IR-drop limit of 3% per rail applies to the whole
supply path, so the chip's grid above the block and the block's own
drop share it.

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

``make final`` builds the routed database, DEF, final netlist and GDS
in ``build/pnr/``, and the sign-off run writes the SPEF of each corner.
The constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``. None of these are committed.

Open points
-----------

The make flow does not yet write the LEF abstract or the Liberty timing
views of the block for the chip top.

The abstract written by the place-and-route tool gives the square
bounding box as its size and blocks the notch on every layer,
TopMetal2 included. A true L shape in the LEF (an OVERLAP polygon) is
not written yet, so the chip top cannot yet use the notch from this
view alone.
