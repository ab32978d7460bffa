Record run of sign-off on the layout of commit 264dbae
======================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=`` in a fresh
clone of commit 264dbae (the constraints at 7.142 ns, the flow of
commit f7c624d and the goals of release 1.2), with an empty
``build/``: synthesis, layout, hand-off set, the plain full sign-off
run (extra DRC rules included) with the outline goal and the release
1.2 goals, and the project checks. Sign-off ran from 04:19 to 06:00,
and its DRC took 98 of those minutes. The flow built the routed DEF
with sha256 42e41c0a, the file of layout D of the grade's record
(:doc:`grade-140`).

.. code-block:: text

   record run of commit 264dbae, log of make signoff (excerpt)
   PASS  electrical   19 of 19 items passed, 412 s
   PASS  slack        42 of 42 items passed, 468 s
   PASS  clocks       16 of 16 items passed, 835 s
   PASS  power        4 of 4 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  lvs          11 of 11 items passed, 1646 s
   PASS  ir           2 of 2 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 5891 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS chert_svo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv``. Figures, against the record run
of commit 6a4d5a6 at 7.843 ns (:doc:`signoff-7`):

.. list-table::
   :header-rows: 1

   * - figure
     - 6a4d5a6 (127.5 MHz)
     - 264dbae (140 MHz)
   * - ``smp_clk`` period, setup at the slow corner
     - 7.843 ns, +0.599 ns (512x16 read)
     - 7.142 ns, +0.213 ns (loop filter of channel 3)
   * - ``fab_clk`` setup, slow corner
     - +3.388 ns
     - +3.320 ns
   * - hold, fast corner, both modes
     - +0.044 ns
     - +0.045 ns
   * - power, clock network (workload run)
     - 76.98 mW, 25.09 mW
     - 81.71 mW, 26.65 mW
   * - clock skew and mean latency (sign-off figures)
     - 0.307 ns, 1.991 ns
     - 0.440 ns, 1.899 ns
   * - worst clock pin slew, typical corner
     - 100 ps
     - 99 ps
   * - IR drop
     - 0.108% (1.29 mV)
     - 0.101% (1.22 mV)
   * - cells (``synth_cells``), cell area, wire length
     - 120,185, 2,624,557 um2, 7,568,232 um
     - 121,532, 2,638,945 um2, 7,577,823 um
   * - die area
     - 8,080,147 um2
     - 8,080,147 um2
   * - coverage of lines and branches, mutants (all, control)
     - 98.96%, 98.02%, 28 of 30, 19 of 20
     - 98.96%, 98.02%, 28 of 30, 19 of 20

The power rises by 6% against a clock 9.8% faster, since the workload
run of release 1.1 ran at 7.843 ns and this one at 7.142 ns, and the
clock network's share scales nearly with the clock (25.09 mW times
140/127.5 is 27.55 mW, against 26.65 mW measured). Synthesis at the
shorter period gave 1,347 more cells.

The sign-off checks left these notes. The ``rtl`` check is not a full
proof on 86 of its 71,561 compare points (the loop filter registers
``upd_corr``), which rest on 20,000 random cycles; the equivalence of
the routed netlist (``make equiv``) is the project's proof. The macros
are black boxes to LVS and DRC, density is not checked, and the
activity for power comes from a run without cell delays. Three mutants
survive, the three that ``doc/verification.rst`` explains.

Project checks after the sign-off command, all passed: floorplan,
route, withdrawn macro, four-state reset, scan flush (16 chains over
1,524 cycles), equivalence of the routed netlist (EQUIVALENT, exit 0),
synchronizer delay, abstract in a chip routing context, the clock
report, and the view check, which now reads the mean insertion delay
from the hand-off set (2,298 port slacks, 0 failures, largest
difference 0.132 ns against 0.203 ns allowed). ``make signoff`` ended
with status 0.

The clock report on sign-off's parasitics gives ``smp_clk`` at the slow
corner 1.642 / 1.899 / 2.083 ns over the registers (skew 0.441 ns,
depth 6 to 10), and the eight read clock pins at 1.105 to 1.456 ns, so
over registers and macros together the skew is 0.978 ns. ``fab_clk``
reads 0.955 / 1.064 / 1.169 ns. The report is the same line for line as
that of the check run of layout D.
