Abstract routing check
======================

The abstract of the routed block of commit 3825674 (routed DEF 02f48cee) was
written by ``flow/abstract.tcl`` and routed in a chip top of its own by
``make check-abstract``. The same check was run on the abstract that the
previous hand-off rule wrote (the router's stock abstract, with the
outline and notch set by a script), and on a copy of the new abstract
with a gap cut into one obstruction.

Context
-------

The context die is the block's bounding square with 302.4 um (five steps
of the 60.48 um die grid) on every side, 3447.36 um square. The block
is placed unrotated and fixed at (302.4, 302.4), so its pins stay on the
routing tracks. The context has no rows and no cells. Sixteen nets join
a top port to a block pin, four on each edge of the L that carries
pins, with the port on the die edge that the pin faces:

.. list-table::
   :header-rows: 1

   * - edge of the L
     - pins on it
     - pins joined
   * - west
     - 166
     - ``ahb_htrans[0]``, ``ahb_hwdata[4]``, ``rec_data[14]``, ``ahb_hburst[0]``
   * - south
     - 34
     - ``scan_mode``, ``scan_out[8]``, ``scan_out[6]``, ``scan_in[9]``
   * - notch west
     - 19
     - ``smp_clk``, ``smp_data[5]``, ``smp_data[10]``, ``smp_valid[1]``
   * - notch south
     - 18
     - ``smp_data[16]``, ``smp_data[21]``, ``smp_data[26]``, ``smp_valid[3]``

Eight more nets join ports on opposite die edges, four from west to
east and four from south to north, at 1/8, 3/8, 5/8 and 7/8 of the
block's side. They must go around the L, through the notch or over it
on TopMetal2. Global and detailed routing run on Metal1 to TopMetal2
with four threads. The whole check takes about 3 s.

The check fails on a warning while the LEF is read, on any wire or via
pad of the top below TopMetal2 inside the L, outside the path from each
joined pin to its edge, on any router violation (those of the report
and those that the router's log counts against blockages), and on a
pin that its net does not reach.

Commands
--------

The routed block was read from a copy of ``build/pnr/final.odb`` and
``final.def`` in ``build/abstract/snapshot``, byte for byte the files
that a rebuild of the same commit wrote, so that no file of a running
sign-off was touched:

.. code-block:: text

   make check-abstract PNR_DIR=build/abstract/snapshot HANDOFF_DIR=build/abstract/handoff \
       MACRO_DIR=build/abstract/macros ABSTRACT_CHECK_DIR=build/abstract/check \
       -o build/abstract/snapshot/final.odb -o build/abstract/snapshot/final.def

``ABSTRACT_CHECK_LEF`` and ``ABSTRACT_CHECK_DIR`` select the abstract
under check and the folder of its run for the two other cases.
``make signoff`` runs the same target on the views in
``build/handoff``.

Results
-------

The new abstract passes:

.. code-block:: text

   abstract: obstructed over the L: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1; free: TopMetal2
   abstract: 239 pins, supply pins of 75 shapes, 37 signal pins opened to the edge across a gap of at most 0.48 um
   abstract: notch and pin openings are free of the block's shapes
   abstract: antenna figures of 237 signal pins: gate area on 114, diffusion area on 125, metal area on all
   check-abstract: abstract read back with 0 warnings
   check-abstract: 24 nets, 247 wire and via shapes, 4 of them on TopMetal2 over the L
   check-abstract: 0 shapes inside the L below TopMetal2
   check-abstract: 0 router violations in the report, 0 more against cells and blockages
   check-abstract: 0 pins not reached by their net
   check-abstract: the router found antenna violations on 9 nets (reported, not checked)
   check-abstract: PASS

The previous abstract fails. Its obstructions are the block's own
shapes grown until they merge, and the router ran top wires through the
gaps between them, one on Metal4 for 1,140 um inside the L, 3.7 um from
the east edge of the southeast arm. The route did not close, with 5
violations left:

.. code-block:: text

   check-abstract: 24 nets, 514 wire and via shapes, 206 of them on TopMetal2 over the L
   check-abstract: 131 shapes inside the L below TopMetal2, the longest:
   check-abstract:   pass_south_north_3 on Metal4 from (2838.70 281.30) to (2838.90 2168.14) in block coordinates
   check-abstract:   smp_data[16] on Metal4 from (1736.88 1420.34) to (1737.08 3144.66) in block coordinates
   check-abstract:   pass_south_north_0 on TopMetal1 from (10.60 -36.94) to (12.24 1476.70) in block coordinates
   check-abstract: 5 router violations in the report, 0 more against cells and blockages
   check-abstract: FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - previous abstract
     - new abstract
   * - obstruction rectangles, Metal1 to TopMetal1
     - 31,202
     - 548
   * - LEF size
     - 1,495,507 bytes
     - 113,397 bytes
   * - top shapes inside the L below TopMetal2
     - 131
     - 0
   * - router violations
     - 5 (shorts on TopMetal2)
     - 0
   * - pins not reached
     - 0
     - 0
   * - nets with antenna violations found by the router
     - no count, the route did not close
     - 9

Gate and diffusion areas of the new abstract equal those that the
router's stock abstract gave on every pin. Its partial metal areas
count the block's wire on every layer of the net, where the stock
abstract gave the pin's own layer only. The router finds antenna
violations on 9 of the 16 nets into the block, which a chip top must
repair with its own diodes or jumpers.

Failing case
------------

The faulty abstract is a copy of the new one with the Metal3
obstruction cut back from a band 12 um high across the whole L:

.. code-block:: text

   python3 scripts/abstract_gap.py build/abstract/handoff/chert_svo.lef --layer Metal3 \
       --rect 0 1060 2842.56 1072 --out build/abstract/gap.lef
   make check-abstract ... ABSTRACT_CHECK_LEF=build/abstract/gap.lef ABSTRACT_CHECK_DIR=build/abstract/check_gap

The router took the band for the west-to-east net at 3/8 of the side,
and the check names it:

.. code-block:: text

   check-abstract: 1 shapes inside the L below TopMetal2, the longest:
   check-abstract:   pass_west_east_1 on Metal3 from (-302.10 1065.86) to (3144.66 1066.06) in block coordinates
   check-abstract: 0 router violations in the report, 0 more against cells and blockages
   check-abstract: FAIL

Not checked
-----------

Only 16 of the 237 signal pins are routed in the context, so access to
the others is not shown. The context has no rows, so the router could
mend antenna violations only with jumpers, and it left one net
(``smp_valid[3]``) over the ratio. No antenna check of a merged chip
layout has been run against the figures. The LEF was read
back by the router of the flow and by OpenROAD 26Q2, both without a
warning, and by no other tool. No DRC deck was run on the routed
context, and the chip top itself has not been routed against the
abstract.

On the layout of commit 95544a8
-------------------------------

The record run of sign-off at commit 95544a8 (routed DEF 761b1487) ran
``make check-abstract`` on the abstract that the same run wrote, as
one of the project checks of ``make signoff``. It passed:

.. code-block:: text

   record run of commit 95544a8, make check-abstract (excerpt)
   check-abstract: context 3447.36 x 3447.36 um, block at (302.4, 302.4), 16 block pins joined, 8 nets passing
   check-abstract: abstract read back with 0 warnings
   check-abstract: 24 nets, 247 wire and via shapes, 4 of them on TopMetal2 over the L
   check-abstract: 0 shapes inside the L below TopMetal2
   check-abstract: 0 router violations in the report, 0 more against cells and blockages
   check-abstract: 0 pins not reached by their net
   check-abstract: the router found antenna violations on 8 nets (reported, not checked)
   check-abstract: PASS
