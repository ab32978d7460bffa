First full sign-off
===================

``signoff run signoff/chert_svo.toml`` on the layout of commit 73062d5
(``build/pnr/final.*`` of ``make final``).

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] ...
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
   PASS  exceptions, clocks, sdc, constrained, power, routing, ir
   FAIL  rtl          7 of 8 items passed
           fail sync/fab_rst_n: the design's JSON says "sync": true, but
           fab_rst_n resets registers only asynchronously
   PASS  lvs          11 of 11 items passed

Worst slack in sign-off's own timing reports (extracted parasitics, 5%
derates, locked uncertainties), ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.450
     - +0.271
   * - func
     - fast
     - +2.467
     - +0.077
   * - func
     - typical
     - +1.794
     - +0.152
   * - shift
     - slow
     - +19.411
     - +0.221
   * - shift
     - fast
     - +25.802
     - +0.034
   * - shift
     - typical
     - +23.520
     - +0.103

IR drop was 0.09% on VDD, fed over all 38 TopMetal1 pin shapes of each
rail.

Causes and fixes
----------------

``structure``: the slave leaves ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` unread, since it serves bursts beat by beat and only
htrans bit 1 tells a transfer from IDLE and BUSY. They are now listed
under ``[[allow]]`` with that reason.

``rtl``: ``design.json`` described ``fab_rst_n`` as a synchronous
reset. Its release is synchronous to ``fab_clk``, but it drives the
registers' reset pins, so it is now described as asynchronous.

``mutants``: the survivors were covered by new traffic and bench checks
(a slow tape on channel 2, sync thresholds exactly on a stripe's metric,
inverted templates in the window run, channels off within 30 fabric
cycles of a fabric reset). A sign-off run of ``design,bench,mutants``
on the tests of commit 4b2207c then caught 27 of 30 over all modules and 17
of 20 in control logic, both above their bars. The three left (a read
handshake flag that every legal fabric reset clears, the reset
synchronizer's bypass select, one unreset slot register that is written
before it is read) do not reach the ports in any legal test.
That held for two of them. The bypass select does reach the ports: a
later STATUS check after a sample reset release catches it (see
:doc:`signoff-2`).

Verdict and what was not repeated
---------------------------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5065 s
           note: density was not checked
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  goals        3 of 3 items passed
           error run: runs/signoff.csv has no row for chert_svo: run once
           with --record, and commit it
   SIGNOFF FAIL chert_svo (not signed off): 26 passed; failed: mutants,
   rtl, structure, record

The run took about 90 minutes, most of it in DRC with the extra rules.
Power in the workload run was 187.9 mW. The structure and rtl fixes and
the new tests have not been through a full run yet, and
``runs/signoff.csv`` has not been recorded.
