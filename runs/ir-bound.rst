IR drop at the coarsest chip grid
=================================

The block's share of the 3% IR-drop limit is 0.5% (6 mV at 1.2 V), and
the plan derives from it a coarsest chip strap pitch of 900 um for each
net (Floorplan section). This run checks that bound on the routed
layout of commit 3825674 (routed DEF 02f48cee), with the sign-off
command's ``ir`` check alone. The committed configuration keeps the
150 um pitch that the integration notes assume.

The feed points were written by ``scripts/power_sources.py`` at a
900 um pitch, with the first VDD strap at 600 um, so VSS falls at 150,
1050 and 1950 um. Of the phases tried in the generator alone, this one
leaves the longest unfed strap ends for both nets at once: 820 um at the
top of the southeast arm on VDD, and 878 um at the top of the northwest
arm on VSS. The run used a scratch copy of ``signoff/chert_svo.toml``
that includes those feed points in place of the committed ones.

.. code-block:: text

   python3 scripts/power_sources.py --def build/pnr/final.def --out build/ir-bound/power.toml --pitch 900 --first 600
   VDD: 37 straps, 73 feed points, longest strap end beyond a feed point 819.6 um
   VSS: 38 straps, 95 feed points, longest strap end beyond a feed point 878.1 um
   signoff run build/ir-bound/chert_svo.toml --only ir --out build/ir-bound/signoff
   PASS  ir           2 of 2 items passed, 1014 s
           note: static, with ideal supplies: VDD at the 73 points of power.sources; VSS at the 95 points of power.sources

.. list-table::
   :header-rows: 1

   * - chip strap pitch
     - feed points, VDD / VSS
     - worst drop, VDD
     - worst drop, VSS
     - worst of both
   * - 150 um (committed, full sign-off of 3825674)
     - 532 / 532
     - 0.70 mV
     - 0.87 mV
     - 0.07%
   * - 900 um (this run)
     - 73 / 95
     - 3.51 mV
     - 4.67 mV
     - 0.39%

The worst VSS node lies at (887, 2790) um, at the top of a northwest arm
strap 878 um above its last feed point, and the worst VDD node at
(2737, 1327) um, at the top of a southeast arm strap fed only at 600 um.
Both are where the plan's estimate puts them, and below its bound of
5.0 mV. The drop stays within the block's share of 6 mV.

The generator was seen to stop on a pitch that leaves a block strap
without a crossing (3000 um, first strap at 2000 um: the VDD strap at
x = 1427.56 um). Only this one pitch and phase were run through
sign-off, so the margin between 900 um and the estimate's 1000 um was
not measured.

Release 1.2 layout at 140 MHz
-----------------------------

The block's current rises with the clock, so the same bound was taken
again on the layout of release 1.2 (routed DEF 42e41c0a, sign-off power
81.71 mW in the workload run at 7.142 ns), with the same generator
command, pitch and phase and the sign-off command's ``ir`` check alone.
The feed points are the same, since the grid did not change.

.. code-block:: text

   VDD: 37 straps, 73 feed points, longest strap end beyond a feed point 819.6 um
   VSS: 38 straps, 95 feed points, longest strap end beyond a feed point 878.1 um
   PASS  ir           2 of 2 items passed, 880 s
   Worstcase IR drop: 3.27e-03 V   (VDD)
   Worstcase IR drop: 4.35e-03 V   (VSS)

.. list-table::
   :header-rows: 1

   * - layout
     - power in the workload run
     - worst drop, VDD
     - worst drop, VSS
     - worst of both
   * - commit 3825674, 127.5 MHz
     - 87.9 mW
     - 3.51 mV
     - 4.67 mV
     - 0.39%
   * - release 1.2 (DEF 42e41c0a), 140 MHz
     - 81.71 mW
     - 3.27 mV
     - 4.35 mV
     - 0.36%

The worst VSS node lies at (1293, 2775) um, at the top of a northwest
arm strap, and the worst VDD node at (2717, 1372) um, at the top of the
southeast arm, where the earlier run found them. The block draws less
at 140 MHz (81.71 mW) than the layout of commit 3825674 did at
127.5 MHz (87.9 mW), so the drop at the 900 um bound stays within the
block's share of 6 mV.
