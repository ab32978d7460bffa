Record run of sign-off on the layout of commit 6a4d5a6
======================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=`` in a fresh
clone of commit 6a4d5a6 (the flow of commit 2c05035 and the pending
list without the met aims), with an empty ``build/``: synthesis,
layout, hand-off set, the plain full sign-off run (extra DRC rules
included) with the outline goal and the release 1.1 goals, and the
project checks, 110 minutes in all; sign-off's DRC ended 87 minutes after sign-off began. The flow
built the routed DEF with sha256 dee60a5e, the file of the check run
of that layout in the clock tree record (:doc:`clock-tree`).

.. code-block:: text

   record run of commit 6a4d5a6, log of make signoff (excerpt)
   PASS  electrical   19 of 19 items passed, 372 s
   PASS  slack        42 of 42 items passed, 406 s
   PASS  clocks       16 of 16 items passed, 786 s
   PASS  power        4 of 4 items passed, 957 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1436 s
   PASS  lvs          11 of 11 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 5240 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS chert_svo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv``. Figures, against the record run
of commit 670477b (:doc:`signoff-6`):

.. list-table::
   :header-rows: 1

   * - figure
     - 670477b
     - 6a4d5a6
   * - ``smp_clk`` setup, slow corner
     - +0.533 ns
     - +0.599 ns
   * - hold, fast corner, both modes
     - +0.017 ns
     - +0.044 ns
   * - power, clock network
     - 85.27 mW, 33.18 mW
     - 76.98 mW, 25.09 mW
   * - clock skew and mean latency (sign-off figures)
     - 0.315 ns, 1.818 ns
     - 0.307 ns, 1.991 ns
   * - worst clock pin slew, typical corner
     - 72 ps
     - 100 ps
   * - IR drop
     - 0.072%
     - 0.108% (1.29 mV)
   * - cell area, wire length
     - 2,667,375 um2, 7,672,700 um
     - 2,624,557 um2, 7,568,232 um
   * - die area
     - 8,080,147 um2
     - 8,080,147 um2

Project checks after the sign-off command: floorplan, route, withdrawn
macro, four-state reset, scan flush (16 chains over 1,524 cycles),
equivalence (EQUIVALENT, exit 0), synchronizer delay, abstract (PASS)
and the clock report passed. The view check failed: its top counted
every budget from the midpoint of the view's clock tree paths, and 402
of the 2,298 port slacks, all on ``smp_clk`` ports, lay up to 0.245 ns
from flat timing against 0.202 ns allowed. The 512x16 read clocks, now
ahead of their capture registers, set the earliest clock tree path
(1.506 ns at the slow corner), so the midpoint (1.819 ns) lay 0.108 ns
below the registers' mean arrival (1.928 ns). Commit 8440f1a makes the
top count the ``smp_clk`` budgets from the mean, which the integration
notes give; ``make check-views`` on this run's build then compared
2,298 port slacks with 0 failures (largest difference 0.137 ns against
0.213 ns allowed). Counting both clocks from the mean failed 68
``fab_clk`` ports by up to 11 ps, so ``fab_clk`` keeps the midpoint.

The clock report on sign-off's parasitics gives ``smp_clk`` at the slow
corner 1.854 / 1.991 / 2.161 ns over the registers (skew 0.307 ns),
and the eight read clock pins at 1.534 to 1.822 ns, so over registers
and macros together the skew is 0.627 ns. ``fab_clk`` reads 0.982 /
1.083 / 1.192 ns.
