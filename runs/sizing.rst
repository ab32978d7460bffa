First synthesis and sizing
==========================

Synthesis of the full design at every accepted correlator count, on the
RTL of commit d96e364 with the flow of commit a265c38, slow Liberty
(1.08 V, 125 C), technology LEF wires, registers kept as written and
clock gates inferred (``make synth CORRELATORS=N``, four threads).

.. list-table::
   :header-rows: 1

   * - CORRELATORS
     - cells
     - cells without buffers and ties
     - flip-flops
     - standard-cell area (mm2)
   * - 3
     - 151,102
     - 142,896
     - 22,802
     - 2.310
   * - 4
     - 163,515
     - 154,904
     - 23,438
     - 2.452
   * - 5
     - 177,707
     - 168,676
     - 24,074
     - 2.616
   * - 6
     - 192,538
     - 182,634
     - 24,710
     - 2.782
   * - 7
     - 208,231
     - 195,584
     - 25,346
     - 2.962
   * - 8
     - 222,808
     - 208,910
     - 25,982
     - 3.129

The plan put a correlator at about 3,000 cells and the rest of a
channel at about 8,500. A correlator comes to about 3,500 cells in
place, close to the plan, but the rest of a channel is about 27,000
cells: the two peak-search pipelines (1,576 flip-flops a channel), the
delay line (1,360), the tracker with its divider and loop filter, the
trellis, the record queue and the metric unit, which sums eight
magnitudes into six results in one stage. Every size is therefore
above the planned 110,000 cells, and CORRELATORS = 3 comes nearest to
it. It is also the only size near the 150,000 cells that the sign-off
machine is rated for at 130 nm. All six sizes lie under the locked
ceiling of 220,000 cells (1.5 times that for logic cells).

These counts have clock gates in the fabric domain only. With the
sample domain gated as well, synthesis gives 120,799 cells at 3
correlators, 134,095 at 4, 160,780 at 6 and 190,477 at 8 (see
:doc:`clock-gating`), and 3 still comes nearest the plan.

At three correlators a channel keeps sync A and sync B, so the
position rate is unchanged, and one data correlator decides on-off
keyed data stripes with the symbol bias of the LOOP register.

Outline
-------

The floorplan stage derives D from the linked netlist's cell area plus
the area that the scan swap adds, at 62% of the L core, rounded up to
60.48 um so that the die, the notch corner and the core edges land on
the 0.48 um site and 3.78 um row grids.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells after scan (placed, with repair buffers)
     - 2.746 mm2
   * - macros
     - 1.081 mm2
   * - side D
     - 2903.04 um
   * - L outline
     - 6.321 mm2 (bound 7 mm2)
   * - L core
     - 6.145 mm2
   * - utilization of the L core, floorplan / placed
     - 60.6% / 62.3%
   * - bounding box, reported by sign-off as the die
     - 8.428 mm2

The plan's 2.2 mm2 of cells is exceeded by a quarter, and D grows from
the planned 2700 um to 2903 um. The L stays within its bound. With the
sample domain gated, D is 2842.56 um and the L outline 6.060 mm2.
