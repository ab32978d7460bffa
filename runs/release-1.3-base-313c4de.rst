Release run of the 1.3 base at commit 313c4de
=============================================

``make signoff`` in a fresh clone of commit 313c4de, the release commit
of the 1.3 base after its record run at commit bafbccb
(:doc:`signoff-9`), with an empty ``build/``: synthesis, layout, the
hand-off set, the sign-off command with the release bars (``--release``,
under which nothing may be open, and the figures are compared with
``runs/signoff.csv``), and every project check. At that commit ``make
signoff`` judges the base, as the revision's rules came later. It took
60 minutes (15:28 to 16:28 UTC on 2026-12-24) and make ended with
status 0.

.. code-block:: text

   release run of commit 313c4de, log of make signoff (excerpt)
   PASS  slack        42 of 42 items passed, 402 s
   PASS  power        4 of 4 items passed, 972 s
   PASS  rtl          7 of 7 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1297 s
   PASS  gatesim      24 of 24 items passed, 1486 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  lvs          11 of 11 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 1869 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow built the routed DEF with sha256 89c659dd, the file of the
record run and of ``eco/rev2/base.sha256``, and the ``record`` check
matched all 18 recorded figures: ``smp_clk`` at 7.142 ns with setup
+0.245 ns (``g_channel[2]`` loop filter), hold +0.046 ns in both modes
at the fast corner, 83.66 mW in the workload run at 140 MHz with
27.98 mW of clock network (goal 28.0), IR drop 0.055% on VDD, die area
within the outline goal. The goals of the base passed, 10 of 10. The
kit's extra DRC rules were left out under the release bars, as the note
says; they ran and passed in the record run.

Every project check passed after the sign-off command: floorplan (0
misses), route (``check_route: PASS``), withdrawn macro, equivalence
(EQUIVALENT, exit 0), four-state reset, scan flush (16 chains over
1,530 cycles: 15 of 1,454 or 1,455 on ``smp_clk``, 1 of 1,248 on
``fab_clk``), synchronizer delay (1,331 releases moved early and 1,264
late), abstract (PASS), spare report (PASS, every cell of the first
revision within 200 um), clock report (``smp_clk`` 1.798 / 2.021 /
2.289 ns at the slow corner, skew 0.491 ns) and the view check: 2,298
port slacks compared, 0 failures, largest difference 0.142 ns against
0.216 ns allowed (``func`` slow setup of ``rec_valid``).

``.ci/run`` on a clean checkout of commit 313c4de with an empty HOME
ended with status 0 in 13 minutes 18 seconds.
