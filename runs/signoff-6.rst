Record run of sign-off on the layout of commit 670477b
======================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=`` in a fresh
clone of commit 670477b, with an empty ``build/``: synthesis, layout,
hand-off set, the plain full sign-off run (extra DRC rules included)
with the outline goal and the release 1.1 goals, and the project
checks, 100 minutes in all: sign-off began 17 minutes in, after the
flow and the hand-off set, and its DRC took 77 minutes. The flow built the routed DEF with
sha256 21bcf96e, the same file as the check run of that layout in the
clock tree record (:doc:`clock-tree`).

.. code-block:: text

   record run of commit 670477b, log of make signoff (excerpt)
   PASS  slack        42 of 42 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 650 s
   PASS  power        4 of 4 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1133 s
   PASS  lvs          11 of 11 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 4598 s
           fail clock_power_mw: 33.181 (at most 30) [open: ...]
           fail power_mw: 85.269 (at most 83) [open: ...]
   SIGNOFF OPEN chert_svo (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The two goals that fail are the release 1.1 aims on power, which
``signoff/pending`` lists, so the run ends open rather than failed. The
run renewed ``runs/signoff.csv``. Against the record of release 1.0
(:doc:`signoff-5`) the figures moved as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - 95544a8 (release 1.0)
     - 670477b
   * - setup slack, slow corner (ns)
     - 0.227
     - 0.533 (512x16 read)
   * - hold slack, fast corner (ns)
     - 0.045 (``shift``; 0.065 in ``func``)
     - 0.017 (both modes)
   * - power, workload run (mW)
     - 88.4 (clock network 36.3)
     - 85.3 (clock network 33.2)
   * - cells at synthesis (sign-off ``size``)
     - 120,959
     - 120,185
   * - cell area (um2)
     - 2,648,160
     - 2,667,375
   * - routed wire (um)
     - 7,754,327
     - 7,672,700
   * - timed endpoints
     - 171,795
     - 169,290
   * - IR drop at the assumed feed points
     - 0.069% (0.83 mV)
     - 0.072% (0.86 mV)
   * - die area (um2), goal at most 8,080,200
     - 8,080,147
     - 8,080,147

The latencies (10 and 22 cycles), one record per burst, coverage and
mutants are unchanged, since the RTL and bench are. ``clock_skew``
reads 0.315 ns and ``port_skew`` 0.162 ns.

Every project check that ``make signoff`` runs passed, and make ended
with status 0. The synchronizer delay check passed 32 of 32 runs.

.. code-block:: text

   record run of commit 670477b, log of make signoff (project checks, excerpt)
   check_floorplan: 0 misses
   check_route: PASS
   Verdict: EQUIVALENT (exit 0)
   XCHECK PASS
   scan flush: PASS, 16 chains over 1524 cycles
   check-abstract: PASS
   check_withdrawn: PASS, no RM_IHPSG13_2P_512x32 in 3 file(s)
   largest difference: func fast hold of smp_data[29], +0.062 ns against 0.097 ns allowed
   check views: 2298 port slacks compared, 0 failures
   PASS every register of smp_clk and fab_clk has a tree and an arrival

The clock report on sign-off's parasitics gave the ``smp_clk`` sinks
1.656 / 1.818 / 1.972 ns at the slow corner (skew 0.315 ns) and the ``fab_clk``
sinks 1.089 / 1.155 / 1.216 ns. Metal density was not checked, as in the runs
before.
