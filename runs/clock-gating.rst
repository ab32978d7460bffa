Clock gating in the sample domain
=================================

The first layouts gated only the fabric domain: synthesis put 211 clock
gates over 1,109 register bits and left every enable of the sample
domain as a multiplexer in front of its flip-flop. The synthesis log
gave no reason beyond its summary line.

.. code-block:: text

   Note: [SEQ-011] module chert_svo: 211 clock gates for 1109 bits, of which 0 keep a
   multiplexer; no gate for 47 bits in small sets and 32 with a late or untimed enable

Cause
-----

Synthesis gates an enable only where the asynchronous clear of its
registers is either timed or a named reset. Every sample-domain
register is cleared through the scan bypass multiplexer of
``svo_reset_sync``, which is reached by ``smp_rst_n`` and ``scan_mode``.
In ``func.sdc`` the reset carries a ``set_max_delay`` and a hold false
path, and ``scan_mode`` has no input delay, so synthesis takes both as
asynchronous inputs and keeps the multiplexers. Case analysis on
``scan_mode`` does not change this, since synthesis keeps the logic of
a port under case analysis.

Trial syntheses of commit 7d2b755 (four threads each), one change at a
time:

.. list-table::
   :header-rows: 1

   * - change
     - clock gates
     - gated bits
     - cells
   * - none
     - 211
     - 1,109
     - 151,810
   * - ``smp_rst_n`` named as a reset input of synthesis
     - 211
     - 1,109
     - 151,810
   * - bypass written as ``(stage | scan_mode) & rst_n``
     - 211
     - 1,109
     - 151,288
   * - bypass as an instantiated ``sg13g2_mux2_2``
     - 211
     - 1,109
     - 151,251
   * - bypass removed (trial only, breaks scan)
     - 3,311
     - 18,965
     - 120,929
   * - ``smp_rst_n`` and ``scan_mode`` timed on ``smp_clk``, exceptions kept
     - 211
     - 1,109
     - 151,810
   * - ``smp_rst_n`` and ``scan_mode`` timed on ``smp_clk``, ``set_max_delay`` removed
     - 3,304
     - 18,927
     - 120,799

Fix
---

A first try put the input delays into ``func.sdc`` itself. Sign-off
then failed two checks on the sample reset, because an asynchronous
input must keep its ``set_max_delay``:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed
           fail input_delay/func: smp_rst_n: no [[timing.port]] gives input_ns
   FAIL  constrained  18 of 19 items passed
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut
           (give an asynchronous one a set_max_delay): smp_rst_n

Synthesis therefore reads ``constraints/synth.sdc``, which sources
``func.sdc``, removes the path exceptions from ``smp_rst_n`` and times
it and ``scan_mode`` on the sample clock. Layout and sign-off still
read ``func.sdc`` unchanged. The netlist is the same as the one from
the first try, byte for byte. The RTL did not change.

Results
-------

Before: the layout of commit 73062d5. After: ``make final`` at commit
62bbcb4 (layout with 8 threads, same settings).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clock gates (bits behind them)
     - 211 (1,109)
     - 3,304 (18,927)
   * - cells after synthesis
     - 151,810
     - 120,799
   * - standard-cell area after synthesis
     - 2.324 mm2
     - 2.120 mm2
   * - side D, L outline
     - 2903.04 um, 6.321 mm2
     - 2842.56 um, 6.060 mm2
   * - utilization of the L core, floorplan / placed
     - 60.6% / 62.6%
     - 60.0% / 62.1%
   * - setup WNS, sample clock, slow, after routing (flow)
     - +0.471 ns
     - +0.560 ns
   * - hold WNS, fast, after routing (flow, worst mode)
     - +0.070 ns
     - +0.061 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The sample-domain scan chains flush with the new gates in place, since
``scan_en`` opens every gate (``make scan-flush``). The sign-off
figures of the new layout are in :doc:`signoff-2`.

With gating the sizes at the other correlator counts are 134,095 cells
at 4, 160,780 at 6 and 190,477 at 8 (same trial settings). Three
correlators remain the count nearest the planned 110,000 cells.
