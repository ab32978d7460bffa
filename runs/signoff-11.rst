Record run of sign-off on release 1.3 at commit e7a2c34, DRC included
=====================================================================

``make signoff SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record`` in a fresh
clone of commit e7a2c34 with an empty ``build/``: the plain full
sign-off run of the revision's configuration, the extra DRC rules
included, and every project check. Make built the 1.3 base from the
checkout, found its routed DEF equal to the base's release
(``base check: PASS``, sha256 89c659dd), made the revision (routed DEF
sha256 1280aad2, the same as in :doc:`signoff-10`) and judged it. The
run took 122 minutes and ended with make status 0. It renewed
``runs/signoff.csv`` with the same figures as before, so the file did
not change.

.. code-block:: text

   record run of commit e7a2c34, log of make signoff (excerpt)
   PASS  bench        16 of 16 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 425 s
   PASS  crossings    12 of 12 items passed, 558 s
   PASS  frozen       10 of 10 items passed, 702 s
   PASS  power        4 of 4 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1401 s
   PASS  routing      6 of 6 items passed, 1502 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  rtl          7 of 7 items passed, 1640 s
   PASS  lvs          11 of 11 items passed, 1843 s
   PASS  drc          3 of 3 items passed, 5630 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 181 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chert_svo-rev2: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base (record run of bafbccb, :doc:`signoff-9`)
     - release 1.3 (this run)
   * - ``smp_clk`` setup at 7.142 ns, slow corner
     - +0.245 ns
     - +0.245 ns
   * - hold, fast corner
     - +0.046 ns
     - +0.046 ns
   * - power, workload at 140 MHz
     - 83.66 mW
     - 83.66 mW
   * - DRC, main and extra rules
     - pass
     - pass
   * - routed DEF sha256
     - 89c659dd
     - 1280aad2

Project checks on the revision, each read in the log: base check,
floorplan, spare report (28 spares taken: 4 sample and 8 fabric
flip-flops, 8 NOR2, 6 MUX2, an inverter), revision stage
(``check_route: PASS``, 0 violations), withdrawn macro, equivalence of
the routed netlist with the revision's RTL (EQUIVALENT), four-state
reset (0 of 1,081 control samples with X or Z), scan flush (16 chains
over 1,530 cycles), synchronizer delay (32 of 32 runs with 3 of 3
models, 1,373 releases early and 1,294 late), abstract, and views
(largest difference 0.142 ns, ``rec_valid``, against 0.216 ns allowed)
passed. This is a record run: the release bars were not applied, and
the release run from a clean checkout is a run of its own.
