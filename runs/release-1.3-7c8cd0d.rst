Release run of release 1.3 at commit 7c8cd0d
============================================

``make signoff`` in a fresh clone of commit 7c8cd0d, the commit of the
record run's report (:doc:`signoff-11`, run at e7a2c34; the two commits
differ only in ``runs/`` and the README), with an empty ``build/``:
make built the 1.3 base from the checkout, found its routed DEF equal to
the base's release (``base check: PASS``, sha256 89c659dd), made the
revision on the base's routed database, and judged it with the sign-off
command under the release bars (``--release``: nothing may be open, and
the figures are compared with ``runs/signoff.csv``), followed by every
project check on the revision. It took 59 minutes (19:19 to 20:19 UTC
on 2026-12-24) and make ended with status 0.

.. code-block:: text

   release run of commit 7c8cd0d, log of make signoff (excerpt)
   base check: PASS, build/pnr/final.def is the base's release (89c659dd...)
   PASS  bench        16 of 16 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  crossings    12 of 12 items passed, 586 s
   PASS  frozen       10 of 10 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  power        4 of 4 items passed, 1062 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1672 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1676 s
   PASS  rtl          7 of 7 items passed, 1764 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 179 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo-rev2: 32 passed; not applicable: rebuilt, levels

The revision's routed DEF has sha256 1280aad2, the file of the record
runs :doc:`signoff-10` and :doc:`signoff-11`. ``record`` matched all 18
recorded figures: ``smp_clk`` at 7.142 ns with setup +0.245 ns, hold
+0.046 ns at the fast corner, 83.66 mW in the workload run at 140 MHz.
The goals passed, 10 of 10, clock power 27.98 mW against 28.0 among
them. ``frozen`` held the base's layers, pins, pin order, outline,
ports and clock tree, and Metal5, TopMetal1 and their vias. The kit's
extra DRC rules were left out under the release bars, as the note says;
they ran and passed on the same DEF in the record run.

Every project check passed after the sign-off command: floorplan (0
misses), spare report (28 spares taken), revision stage
(``check_route: PASS``), withdrawn macro, equivalence of the routed
netlist with the revision's RTL (EQUIVALENT, exit 0), four-state reset
(0 of 1,081 control samples with X or Z), scan flush (16 chains over
1,530 cycles), synchronizer delay (32 runs with all three models, 1,373
releases moved early and 1,294 late), abstract, and the view check
(2,298 port slacks, 0 failures, largest difference 0.142 ns against
0.216 ns allowed, ``func`` slow setup of ``rec_valid``).

``.ci/run`` on a clean checkout of commit 7c8cd0d with an empty HOME,
beside this run, ended with status 0 in 19 minutes.
