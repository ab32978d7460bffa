Release run of release 1.1
==========================

``make signoff`` in a fresh clone of commit c49a8d0, the commit of
release 1.1, with an empty ``build/``: synthesis, layout, the hand-off
set, the sign-off command with the release bars (``--release``, under
which nothing may be open, and the figures are compared with
``runs/signoff.csv``), and every project check. It took 52 minutes
and ended with status 2.

.. code-block:: text

   release run of commit c49a8d0, log of make signoff (excerpt)
   PASS  slack        42 of 42 items passed, 357 s
   PASS  power        4 of 4 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 1443 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  lvs          11 of 11 items passed, 1582 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail clock_power_mw: 33.181 (at most 30) [open: ...]
           fail power_mw: 85.269 (at most 83) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL chert_svo (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The flow built the routed DEF with sha256 21bcf96e, the file of the
record run at commit 670477b (:doc:`signoff-6`), and the ``record``
check matched all 18 recorded figures: setup +0.533 ns (slow corner),
hold +0.017 ns (fast corner, both modes), 85.3 mW, 120,185 cells, die
area 8,080,147 um2 within the outline goal. Only the ``goals`` check
failed, on the two release 1.1 power aims that ``signoff/pending``
lists. Under the release bars nothing may be open, so the run ended
SIGNOFF FAIL and make ended with status 2: release 1.1 is not signed
off. The kit's extra DRC rules were left out under the release bars,
as the note says; they ran and passed in the record run.

Every project check passed after the sign-off command: floorplan (0
misses), route, withdrawn macro, four-state reset, scan flush (16
chains), equivalence (EQUIVALENT, exit 0), synchronizer delay (1,331
releases early and 1,264 late), abstract routing check and view check
(2,298 port slacks, 0 failures). The clock report on sign-off's
parasitics gave the same insertion delays as the record run:
``smp_clk`` 1.656 / 1.818 / 1.972 ns at the slow corner (skew 0.315
ns), ``fab_clk`` 1.089 / 1.155 / 1.216 ns.

