Second full sign-off: SIGNOFF PASS
==================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 1a0d084: the layout
with sample-domain clock gating (see :doc:`clock-gating`), IR drop fed
at the assumed TopMetal2 crossings, and the fixes for the three checks
that failed in :doc:`signoff-1`. The run took 82 minutes on the
machine's 15 cores, 81 of them in the sign-off command, and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  crossings    11 of 11 items passed, 311 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  power        4 of 4 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  routing      6 of 6 items passed, 1321 s
   PASS  gatesim      24 of 24 items passed, 1354 s
   PASS  lvs          11 of 11 items passed, 1374 s
   PASS  rtl          7 of 7 items passed, 1444 s
           note: not a full proof: 86 of 71561 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1632 s
           note: static, with ideal supplies: VDD at the 532 points of power.sources;
           VSS at the 532 points of power.sources
   PASS  drc          3 of 3 items passed, 4888 s
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chert_svo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, placement, structure, grid,
antenna, macros, parasitics, electrical, corners, exceptions, clocks,
sdc, constrained, goals) passed as well. ``frozen``, ``rebuilt``,
``levels`` and ``faults`` have nothing to judge in this design, and
``record`` was written rather than compared in this run.

Figures
-------

.. list-table:: Worst slack in sign-off's timing, ns (extracted parasitics, 5% derates)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.550
     - +0.256
   * - func
     - typical
     - +1.822
     - +0.153
   * - func
     - fast
     - +2.484
     - +0.084
   * - shift
     - slow
     - +20.395
     - +0.256
   * - shift
     - typical
     - +24.083
     - +0.153
   * - shift
     - fast
     - +26.160
     - +0.084

.. list-table::
   :header-rows: 1

   * - figure
     - first run (commit 73062d5)
     - this run
   * - power, workload run
     - 187.9 mW
     - 87.9 mW (clock 35.8, sequential 42.6, macros 3.8)
   * - static IR drop, worst rail
     - 0.09% (fed over every TopMetal1 pin)
     - 0.07%, 0.87 mV (fed at 532 crossings a net)
   * - cells after synthesis
     - 151,810
     - 120,787
   * - wire length
     - not recorded
     - 7.53 m, 1,093,487 vias
   * - lines / branches covered
     - pass
     - 98.96% / 98.02%
   * - mutants, all / control
     - 22 of 30 / not reached
     - 27 of 30 / 17 of 20

The power fell by half, mostly in the clock network and the flip-flops,
since the sample domain is now gated. The drop is still far below the
3% limit with feed points only where the assumed chip straps cross,
because the block's TopMetal1 pins run every 75.6 um across the L.

What was not run or judged
--------------------------

Metal density was not checked, since the block carries no metal fill.
The SRAM macros are black boxes to DRC and LVS. The project's own
checks ran after the command in the same ``make signoff`` (equivalence,
four-state reset, scan flush, clock report, floorplan, route and
withdrawn macro), and all passed. The synchronizer delay check was
added after this run started and was run on its own (32 of 32 runs
pass).

Three mutants survived in each draw. Three new bench checks, written
after this run, catch three of them (the reset synchronizer's bypass
select, a history read request sent to every channel, and the end of a
saturated burst). A run of ``design,bench,mutants`` on commit 04dbf45
then caught 28 of 30 and 19 of 20. The three left change nothing that
the ports or registers show, and the verification plan gives the
reason for each.
