Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of commit 3825674, with an empty
``build/``: synthesis, layout, hand-off views, the full sign-off run and
every project check, 80 minutes in all.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 4466 s
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF of the clone was the same file, byte for byte, as the
one that :doc:`signoff-2` judged, and every recorded figure matched
``runs/signoff.csv``: setup +0.550 ns, hold +0.084 ns, 87.9 mW, IR drop
0.07%, 120,787 cells. The bench of this commit includes the three new
mutant checks, and the mutant check caught 28 of 30 and 19 of 20. The
project checks (floorplan, withdrawn macro, route, equivalence,
four-state reset, scan flush, clock report and synchronizer delay) all
passed, and ``make signoff`` ended with status 0.

Metal density was not checked, as in the runs before.
