Sign-off of release 2.0, the 256x32 part
========================================

The layout of release 2.0 is the routed DEF with sha256 44b1a7c8, built
by the flow of commit ffbbea4 from the netlist of the sources of commit
82eff36 (``runs/layout-2.0.rst``). Three sign-off runs judged it:

- the record run, ``signoff run signoff/chert_svo_256x32.toml --only
  bench,size,placement,routing,power,slack,exceptions,constrained
  --record`` at commit ffbbea4, which wrote the part's 16 figures into
  ``runs/signoff.csv`` (commit 65892cb);
- a run with the release bars on the same layout at commit ffbbea4
  (``signoff run ... --release``), before the record was committed;
- the release run, ``make signoff`` from a clean checkout of commit
  65892cb with an empty ``build/``, which rebuilt the layout,
  judged it with the release bars and ran every project check.

.. list-table:: Runs on the layout of release 2.0
   :header-rows: 1

   * - run
     - verdict
     - time
   * - record run of the figures, commit ffbbea4
     - 8 checks passed (bench, size, placement, routing, power, slack,
       exceptions, constrained), 16 figures written
     - about 20 minutes
   * - release bars on the same layout, commit ffbbea4
     - 20 checks passed (electrical, clocks, slack, crossings, equiv,
       coverage among them) before it was stopped to leave the machine
       to the release run
     - about 18 minutes
   * - release run, ``make signoff`` from a clean checkout of commit
       65892cb with an empty ``build/``
     - SIGNOFF PASS, 30 checks passed, record 18 of 18, goals 10 of 10;
       routed DEF sha256 44b1a7c8, the record's; every project check
       passed; make status 0
     - 58 minutes

.. code-block:: text

   PASS  power        4 of 4 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1517 s
   PASS  lvs          11 of 11 items passed, 1547 s
   PASS  drc          3 of 3 items passed, 1584 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1639 s
   PASS  ir           2 of 2 items passed, 1660 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo-256x32: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project checks of the release run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - pass, 63.4% of the L core (2.588 mm2 cells, 1.143 mm2 macros)
   * - route
     - pass: no router or antenna marker, no negative slack
   * - withdrawn macro, macro count
     - pass; eight 256x32 and four 256x64 in the synthesized and routed
       netlists and the GDS
   * - equivalence, routed netlist to RTL
     - EQUIVALENT (the Lean checker accepted the certificate)
   * - four-state reset
     - XCHECK PASS
   * - scan flush
     - pass, 16 chains over 1,531 cycles: 15 on ``smp_clk`` of 1,455 or
       1,456, one on ``fab_clk`` of 1,262
   * - synchronizer delay
     - pass, 32 of 32 runs, 1,373 releases moved early and 1,294 late
   * - abstract in a routing context
     - pass
   * - timing views and hand-off constraints
     - pass, 2,298 port slacks, 0 beyond tolerance
   * - spare report
     - pass, 27 of 27 within 200 um
   * - clock report
     - every register has a tree and an arrival; figures below

``.ci/run`` on a clean checkout of commit 65892cb with an empty HOME
ended with status 0 in 16 minutes.

Comparison with the 1.3 base
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base (record run of bafbccb, DEF 89c659dd)
     - release 2.0 (DEF 44b1a7c8)
   * - accumulator macros, all macros
     - 8 x 2P 512x16, 1.081 mm2
     - 8 x 2P 256x32, 1.143 mm2
   * - utilization of the L core, placed
     - 62.1%
     - 63.4%
   * - cells (synthesis), spare cells
     - 121,532, 738
     - 122,049, 742
   * - worst setup at 7.142 ns, slow corner, and its group
     - +0.245 ns, loop filter of channel 2
     - +0.597 ns, channel 3's accumulator read (bank 0 to
       ``capture_a[11]``); channel 2's history read +0.598 ns
   * - worst hold, fast corner
     - +0.046 ns
     - +0.076 ns (``func`` and ``shift``)
   * - power, workload at 140 MHz
     - 83.66 mW
     - 81.21 mW
   * - clock network, sequential cells, macros (sign-off's split)
     - 27.98, 45.97, 3.81 mW
     - 27.17, 46.09, 1.94 mW
   * - ``smp_clk`` min / mean / max arrival, slow corner
     - 1.798 / 2.021 / 2.289 ns
     - 1.816 / 1.971 / 2.228 ns
   * - skew over registers, and with the macro clock pins
     - 0.491 ns, 0.971 ns
     - 0.411 ns, 0.411 ns (macro pins 1.934 to 2.078 ns)
   * - read crossing, select to answer / history data to answer
     - not timed on the base (release 1.2: +0.225 ns at the answer)
     - +2.057 ns / +1.903 ns
   * - routed wire
     - 7.59 m
     - 8.00 m
   * - IR drop at the assumed chip straps
     - 0.055%
     - 0.106% (1.27 mV)
   * - first revision's cells with a free spare within 200 um
     - 27 of 27
     - 27 of 27 (farthest 187.2 um)

The accumulator reads are now the part's worst setup paths, at the
0.6 ns margin that repair works to: the macro's clock to output is the
whole of the path but for the 2:1 multiplexer and the capture register,
and the other groups were repaired past it. The read crossing gained
about 1.7 ns: its channel select and answer multiplexer stand together
in the guided square, and each history's read data travels once to it.

The clock's arrivals and power are those of the tree that the builder
made on this placement. The arms came within 0.07 ns of each other
before any delay buffer, and one buffer went ahead of a tap. The skew
is the spread inside each arm, and the latest arrival is about the same
as in the 1.3 base (``signoff/pending``).

Not run
-------

The kit's extra DRC rules were not run on this layout. The record
runs of releases 1.2 to 1.3 ran them in a plain full check of about 95
minutes; here the record was written by a run of the record's own checks
(about 20 minutes), and the release bars leave the extra rules out. A
plain full check with ``--record`` was started on an earlier layout of
the part (DEF 566b3887), and its sign-off process was killed after the
coverage check ("Killed" in its log) while three sign-off runs and two
layouts ran together; it was not repeated.

The clock aims of the project are missed and stand in
``signoff/pending``: skew 0.411 ns (aim 0.25), latest arrival 2.228 ns
(aim 1.70), clock power 27.17 mW (aim 27.0, the goal of 28.0 mW met).
The power figures rest on sign-off's model of the macros, which counts
their accesses low (``doc/verification.rst``). The abstract was routed
in a small chip context only, and no chip top was built.
