Release run of release 1.2 at commit 70de808
============================================

``make signoff`` in a fresh clone of commit 70de808, the release commit
of 1.2 after the record run of commit 264dbae (:doc:`signoff-8`), with
an empty ``build/``: synthesis, layout, the hand-off set, the sign-off
command with the release bars (``--release``, under which nothing may
be open, and the figures are compared with ``runs/signoff.csv``), and
every project check. It took 56 minutes and make ended with status 0.

.. code-block:: text

   release run of commit 70de808, log of make signoff (excerpt)
   PASS  slack        42 of 42 items passed, 415 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  power        4 of 4 items passed, 1275 s
   PASS  lvs          11 of 11 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1513 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1671 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow built the routed DEF with sha256 42e41c0a, the file of the
record run, and the ``record`` check matched all 18 recorded figures
(``smp_clk`` at 7.142 ns with setup +0.213 ns, hold +0.045 ns, 81.71 mW
in the workload run at 140 MHz, die area within the outline goal). The
goals of release 1.2 passed, 10 of 10. The kit's extra DRC rules were
left out under the release bars, as the note says; they ran and passed
in the record run.

Every project check passed after the sign-off command: floorplan,
route, withdrawn macro, four-state reset, scan flush (16 chains over
1,524 cycles), equivalence (EQUIVALENT, exit 0), synchronizer delay
(1,331 releases moved early and 1,264 late), abstract (PASS), clock
report, and the view check with the ``smp_clk`` budgets counted from
the hand-off insertion files: 2,298 port slacks compared, 0 failures,
largest difference 0.132 ns against 0.203 ns allowed (``func`` slow
setup of ``rec_data[7]``).

``.ci/run`` on a clean checkout of commit 70de808 with an empty HOME
ended with status 0 in about 13 minutes.
