Release run of release 1.0
==========================

``make signoff`` in a fresh clone of commit 11562f2, the commit of
release 1.0, with an empty ``build/``: synthesis, layout, the hand-off
set, the sign-off command with the release bars (``--release``, under
which nothing may be open, and the figures are compared with
``runs/signoff.csv``), and every project check. It took 43 minutes and
ended with status 0.

.. code-block:: text

   release run of commit 11562f2, log of make signoff (excerpt)
   PASS  slack        42 of 42 items passed, 264 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  lvs          11 of 11 items passed, 1245 s
   PASS  gatesim      24 of 24 items passed, 1292 s
   PASS  drc          3 of 3 items passed, 1396 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow built the routed DEF with sha256 761b1487, the file of the
record run at commit 95544a8 (:doc:`signoff-5`), and every recorded
figure matched that record: setup +0.227 ns (slow corner), hold
+0.045 ns (fast corner, ``shift``; +0.065 ns in ``func``), 88.4 mW,
IR drop 0.069% (0.83 mV) at the assumed feed points, 120,959 cells,
die area 8,080,147 um2 within the goal of 8,080,200 um2. Lines and
branches were 98.96% and 98.02%, mutants 28 of 30 and 19 of 20.

Under the release bars the sign-off command leaves out the kit's extra
DRC rules on a design of over 10,000 cells, as its note says. They ran
and passed in the record run of the same layout. Metal density was not
checked in either run.

The project checks all passed:

.. code-block:: text

   release run of commit 11562f2, log of make signoff (project checks, excerpt)
   check_route: PASS
   XCHECK PASS
   check_floorplan: 0 misses
   check_withdrawn: PASS, no RM_IHPSG13_2P_512x32 in 3 file(s)
   check-abstract: PASS
   Verdict: EQUIVALENT (exit 0)
   scan flush: PASS, 16 chains over 1524 cycles
   releases moved in all runs: 1331 early, 1264 late
   largest difference: func fast hold of smp_data[31], +0.083 ns against 0.105 ns allowed
   check views: 2298 port slacks compared, 0 failures
   PASS every register of smp_clk and fab_clk has a tree and an arrival

The clock report on the run's own parasitics (``make clock-report``),
ns, without derates:

.. code-block:: text

   release run of commit 11562f2, build/pnr/clock_report.txt (excerpt)
   clock    scene registers  buffers  depth  gates      min     mean      max     skew
   smp_clk  slow      21724     4526   8-13   3093    1.794    1.906    2.122    0.328
   smp_clk  typ       21724     4526   8-13   3093    1.154    1.224    1.388    0.233
   smp_clk  fast      21724     4526   8-13   3093    0.772    0.837    0.960    0.188
   fab_clk  slow       1230      277    4-5    211    0.821    0.852    0.885    0.064
   registers at the ports with a budget
   smp_clk  slow        171    1.848    1.890    1.950    0.101
   smp_clk  typ         171    1.186    1.219    1.253    0.067
   smp_clk  fast        171    0.808    0.834    0.856    0.047
   fab_clk  slow       1174    0.821    0.852    0.885    0.064

These are the figures of the insertion delay table of the integration
notes. ``make handoff`` in the same run wrote the 17 files of the
hand-off set, each with its size and sha256 in ``MANIFEST.txt``:

.. code-block:: text

   release run of commit 11562f2, build/handoff/MANIFEST.txt (excerpt)
   # commit 11562f2, written 2026-12-23 09:35 UTC
   chert_svo.def                 170149938  761b1487641c234a1cdc91cc4ad71f3fddca0a4c9da228dab114d80708d04a9d
   chert_svo.gds                 170649666  691f881c618499cafc373afb9095960c0f84132ff7369271d14a61fbe1474098
   chert_svo.lef                    113215  b8aee0998bd637db807c9271d876ac2280d6ba6cd50b644081e2b1eb981f6cf9
   chert_svo_func.sdc                 4704  32058881f3c61ee24e13fa1f47962d3fc9638d025705b8d97a1bbb21a55dd140
   chert_svo_shift.sdc                5054  edc85f66a5649bd60751ebab712f537eeda91931c8c4f8010ca831b4a70e9d19
