First full pass to GDS
======================

Commit 73062d5 (RTL as of commit e0e0a54), ``make final``
on eight threads: synthesis, floorplan, scan swap, macros, pins, grid,
placement, scan stitch, clock trees, routing, fill and GDS merge in
3 min 22 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis (151,810 cells, 22,954 flip-flops)
     - 16 s
   * - floorplan to placement
     - 17 s
   * - scan stitch (16 chains)
     - 4 s
   * - clock trees and repair, both corners and both modes
     - 70 to 80 s
   * - global and detailed routing with antenna repair
     - 60 s
   * - fill, final database and GDS
     - 17 s

The flow's own timing after routing (extracted wires, both corners):

.. code-block:: text

   route: 0 router violations, 0 antenna violations
   route: slow setup smp_clk WNS 0.471 ns TNS 0.000 ns
   route: slow setup fab_clk WNS 3.749 ns TNS 0.000 ns
   route: fast hold smp_clk WNS 0.096 ns TNS 0.000 ns
   route: fast hold fab_clk WNS 0.112 ns TNS 0.000 ns
   route: shift_fast hold smp_clk WNS 0.070 ns TNS 0.000 ns

Global routing ended with 77 tracks over the adjusted capacity on 43
gcell edges and none over the real tracks. Most sit on Metal2 in the
strip along the west edge beside the northwest macros, and detailed
routing closed them. The group mouths of the southeast arm (DR-10) show
no overflow.

Two faults were found and mended on the way:

- The router marked 37 shorts between the notch-edge pins and the die's
  notch, which it counts as an obstruction. Sign-off's routing check saw
  none. The pins now end one track (0.48 um) inside the notch edges,
  and the router reports no marker.
- Sign-off found 105 ports with no buffer. The stitch stage now buffers
  every port, the scan ports by ``insert_buffer`` since ``buffer_ports``
  skips ports under case analysis.

Hold at global route was -0.135 ns at the fast corner (with the 0.1 ns
SRAM hold margin of the repair) and was cleared by repair on the global
routes.

Not judged by the flow: DRC by the PDK's deck, LVS, IR drop. They are
in the sign-off run of the same layout.
