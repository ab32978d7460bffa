Record run of sign-off on the layout of commit bafbccb, the 1.3 base
====================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=`` in a fresh
clone of commit bafbccb (release 1.2 with the spare cells), with an
empty ``build/``: synthesis, layout, hand-off set, the plain full
sign-off run (extra DRC rules included) with the outline goal and the
release 1.2 goals, and the project checks. The flow built the routed DEF
with sha256 89c659dd, layout B of :doc:`base-1.3`. A first start of the
run was ended by the kernel's out-of-memory killer during DRC, while
two check runs of the revision ran beside it, and gave no verdict. The
run was started again alone on the same build and is the one below.

.. code-block:: text

   record run of commit bafbccb, log of make signoff (excerpt)
   PASS  electrical   19 of 19 items passed, 282 s
   PASS  slack        42 of 42 items passed, 295 s
   PASS  crossings    11 of 11 items passed, 340 s
   PASS  power        4 of 4 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 1291 s
   PASS  lvs          11 of 11 items passed, 1403 s
   PASS  gatesim      24 of 24 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 5375 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS chert_svo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed: floorplan, withdrawn macro, route, equivalence,
four-state reset, scan flush (chains of 1,454 or 1,455 and 1,248
flip-flops), synchronizer delay, abstract, views (2,298 port slacks,
largest difference 0.142 ns against 0.216 ns allowed), clock report and
spare report. The run renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 264dbae, release 1.2 (:doc:`signoff-8`)
     - bafbccb, 1.3 base
   * - ``smp_clk`` setup at the slow corner, 7.142 ns
     - +0.213 ns
     - +0.245 ns
   * - hold, fast corner, both modes
     - +0.045 ns
     - +0.046 ns
   * - power, clock network (workload run at 140 MHz)
     - 81.71 mW, 26.65 mW
     - 83.66 mW, 27.98 mW
   * - ``smp_clk`` skew over registers, mean and latest arrival
     - 0.441, 1.899, 2.083 ns
     - 0.491, 2.021, 2.289 ns
   * - IR drop, assumed chip straps
     - 0.101%
     - 0.055%
   * - cell area, placed cells
     - 2,638,945 um2
     - 2,640,251 um2, 142,972 placed
   * - wire length
     - 7,577,823 um
     - 7,589,591 um
   * - coverage of lines and branches, mutants
     - 98.96%, 98.02%; 28 of 30, 19 of 20
     - the same (RTL and bench unchanged)

The clock power keeps 0.02 mW under the goal of 28.0 mW. The spare
flip-flops, the leaf buffers that reach them and a tree that came out
0.12 ns later on average than release 1.2's account for the 1.33 mW
over release 1.2. A revision adds no clock sink, so it leaves this
figure as it is.
