Record run of sign-off on the layout of commit 95544a8
======================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=`` in a fresh
clone of commit 95544a8, with an empty ``build/``: synthesis, layout,
hand-off set, the plain full sign-off run (extra DRC rules included)
with the outline goal, and the project checks, about 91 minutes in all:
about 75 minutes of sign-off, whose DRC took 74 minutes beside the other
checks, and 6 minutes of project checks.
The flow built the routed DEF with sha256 761b1487, the file that the
lost run of commit 045ff92 had built (:doc:`signoff-4`).

.. code-block:: text

   record run of commit 95544a8, log of make signoff (excerpt)
   PASS  slack        42 of 42 items passed, 353 s
   PASS  power        4 of 4 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  lvs          11 of 11 items passed, 1273 s
   PASS  gatesim      24 of 24 items passed, 1378 s
   PASS  ir           2 of 2 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 4424 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS chert_svo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``record`` check has nothing to judge in a run that writes the
record. The run renewed ``runs/signoff.csv``. Against the record of the
layout of commit 3825674 (:doc:`signoff-3`) the figures moved as
follows, all within the limits:

.. list-table::
   :header-rows: 1

   * - figure
     - 3825674
     - 95544a8
   * - setup slack, slow corner (ns)
     - 0.550
     - 0.227
   * - hold slack, fast corner (ns)
     - 0.084
     - 0.045 (``shift``; 0.065 in ``func``)
   * - power, workload run (mW)
     - 87.9
     - 88.4 (clock network 36.3)
   * - cells at synthesis (sign-off ``size``)
     - 120,787
     - 120,959
   * - cell area (um2)
     - 2,643,070
     - 2,648,160
   * - routed wire (um)
     - 7,534,160
     - 7,754,327
   * - die area (um2), goal at most 8,080,200
     - 8,080,147
     - 8,080,147

The other recorded figures are unchanged: latencies 10 and 22 cycles,
one record per burst, 171,795 timed endpoints and 14 exceptions. IR
drop was 0.069% (0.83 mV) at the 532 assumed feed points a net; lines
and branches 98.96% and 98.02%; mutants 28 of 30 and 19 of 20, with
the three survivors that the verification plan explains (section
Mutants that the ports cannot show).
``clock_skew`` reads 0.326 ns and ``port_skew`` 0.215 ns.

Every project check that ``make signoff`` runs passed, four at a time:

.. code-block:: text

   record run of commit 95544a8, log of make signoff (project checks, excerpt)
   check_floorplan: 0 misses
   check_route: PASS
   Verdict: EQUIVALENT (exit 0)
   XCHECK PASS
   scan flush: PASS, 16 chains over 1524 cycles
   check-abstract: PASS
   check_withdrawn: PASS, no RM_IHPSG13_2P_512x32 in 3 file(s)
   check views: 2298 port slacks compared, 0 failures
   PASS every register of smp_clk and fab_clk has a tree and an arrival

The synchronizer delay check passed 32 of 32 runs with 1,331 releases
moved early and 1,264 late. The clock report on sign-off's parasitics
gave the ``smp_clk`` sinks 1.794 / 1.906 / 2.122 ns at the slow corner
(skew 0.328 ns) and the ``fab_clk`` sinks 0.821 / 0.852 / 0.885 ns.
Metal density was not checked, as in the runs before.
