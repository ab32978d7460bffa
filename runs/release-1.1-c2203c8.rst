Release run of release 1.1 at commit c2203c8
============================================

``make signoff`` in a fresh clone of commit c2203c8, the release commit
of 1.1 after the record run of commit 6a4d5a6 (:doc:`signoff-7`), with
an empty ``build/``: synthesis, layout, the hand-off set, the sign-off
command with the release bars (``--release``, under which nothing may
be open, and the figures are compared with ``runs/signoff.csv``), and
every project check. It took 50 minutes and make ended with status 0.

.. code-block:: text

   release run of commit c2203c8, log of make signoff (excerpt)
   PASS  slack        42 of 42 items passed, 463 s
   PASS  power        4 of 4 items passed, 1142 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  lvs          11 of 11 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1595 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1619 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow built the routed DEF with sha256 dee60a5e, the file of the
record run, and the ``record`` check matched all 18 recorded figures
(setup +0.599 ns, hold +0.044 ns, 76.98 mW, die area within the outline
goal). The kit's extra DRC rules were left out under the release bars,
as the note says; they ran and passed in the record run.

Every project check passed after the sign-off command: floorplan,
route, withdrawn macro, four-state reset, scan flush (16 chains over
1,524 cycles), equivalence (EQUIVALENT, exit 0), synchronizer delay
(1,331 releases moved early and 1,264 late), abstract (PASS), clock
report, and the view check, with the ``smp_clk`` budgets counted from
the mean insertion delay: 2,298 port slacks compared, 0 failures,
largest difference 0.137 ns against 0.213 ns allowed (``shift`` slow
setup of ``rec_data[40]``). The hand-off views, the integration notes'
insertion delays and the view and abstract checks of release 1.1 are
those of this run.

``.ci/run`` on a clean checkout of commit c2203c8 with an empty HOME
ended with status 0 in 17.7 minutes.
