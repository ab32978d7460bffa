Record run of sign-off on release 1.3 at commit 87850ef
=======================================================

``make signoff SIGNOFF_RELEASE=`` with ``SIGNOFF_FLAGS`` of ``--record``
and ``--only`` every check but ``drc``, in a fresh clone of commit
87850ef with an empty ``build/``. Make built the 1.3 base from the
checkout, found its routed DEF equal to the base's release
(``base check: PASS``, sha256 89c659dd), made the revision and ran the
revision's sign-off configuration. DRC was left out for time: the run
is therefore not a full check, and the revision is not signed off.

.. code-block:: text

   record run of commit 87850ef, log of make signoff (excerpt)
   PASS  bench        16 of 16 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  mutants      2 of 2 items passed, 436 s
   PASS  crossings    12 of 12 items passed, 479 s
   PASS  frozen       10 of 10 items passed, 755 s
   PASS  power        4 of 4 items passed, 1255 s
   PASS  routing      6 of 6 items passed, 1271 s
   PASS  gatesim      24 of 24 items passed, 1355 s
   PASS  lvs          11 of 11 items passed, 1459 s
   PASS  rtl          7 of 7 items passed, 1490 s
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 151 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL chert_svo-rev2 (not signed off): 30 passed; not applicable: record; not run: drc, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base (record run of bafbccb)
     - release 1.3 (this run)
   * - ``smp_clk`` setup at 7.142 ns, slow corner
     - +0.245 ns
     - +0.245 ns
   * - hold, fast corner, ``func`` / ``shift``
     - +0.046 / +0.046 ns
     - +0.046 / +0.046 ns
   * - power / clock network, workload at 140 MHz
     - 83.66 / 27.98 mW
     - 83.66 / 27.98 mW
   * - ``smp_clk`` skew, mean arrival
     - 0.491, 2.021 ns
     - 0.491, 2.020 ns
   * - IR drop, assumed chip straps
     - 0.055%
     - 0.055%
   * - coverage of lines and branches
     - 98.96%, 98.02%
     - 99.24%, 98.43%
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``frozen``: cells added, removed, moved, resized; nets rerouted
     - 
     - 1, 0, 0, 0; 54

``frozen`` passed with base layers, pins, pin order, outline, ports and
clock tree kept, and Metal5, TopMetal1, Via4 and TopVia1 as in the
base. It counts one cell added, which the run did not break down; the
revision stage adds no instance, and the figure was not traced before
the end of the session.

Project checks on the revision: spare report, revision stage
(``check_route: PASS``), withdrawn macro, equivalence of the routed
netlist with the revision's RTL (EQUIVALENT), four-state reset, scan
flush of all 16 chains, abstract and views (2,298 port slacks, none
failing) passed. The synchronizer delay check failed: on the revision's
copy of the RTL none of its three delay models was applied in any run
("0 of 3 models"), so it judged nothing and stopped make with an error.
The check reads the RTL by the design description's paths, and the
models' hold on the copy's paths was not traced before the end of the
session. The failure is listed in ``signoff/pending``.
