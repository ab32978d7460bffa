Timing views and hand-off constraints
=====================================

The timing views of both modes and the hand-off constraints were built
from the routed block of commit 3825674 (routed DEF 02f48cee), the layout that the last full
sign-off run passed (same ``final.def``). Because ``build/pnr`` and
``build/handoff`` were in use, the routed files were copied to a folder
of their own and make was told to take them as they were::

    make check-views HANDOFF_DIR=build/views/handoff PNR_DIR=build/views/pnr \
        CHECK_VIEWS_DIR=build/views/handoff/work/trial \
        -o build/views/pnr/final.odb -o build/views/pnr/final.def \
        -o build/views/pnr/final.v -o build/views/pnr/final.gds

The extraction, the reference-register sessions and the flat and
read-back sessions were first run by hand with the settings of their
make rules. ``make check-views`` then found them and the hand-off
constraints up to date, and rebuilt the six views and ran the six
trials in 1 min 14 s. Its comparison failed on the cases under Checks
seen to fail below. Once the comparison was mended, the same command
passed::

    largest difference: func fast hold of smp_data[29], +0.068 ns against 0.090 ns allowed
    check views: 2298 port slacks compared, 0 failures

Extraction
----------

The first views read the router's own extraction. Its clock nets came
out with far less resistance than sign-off's, which reads OpenROAD's
extraction with the same rules, and every insertion delay was short:

.. list-table::
   :header-rows: 1

   * - figure
     - router's extraction
     - OpenROAD's extraction
     - sign-off
   * - resistance of net ``smp_clk`` (ohm)
     - 498.9
     - 767.1
     - 767.1
   * - resistance of ``clknet_2_1_0_smp_clk`` (ohm)
     - 790.2
     - 1481.7
     - 1481.7
   * - mean arrival of smp_clk, slow / typ / fast (ns)
     - 1.542 / 0.964 / 0.632
     - 1.607 / 1.039 / 0.710
     - 1.607 / 1.039 / 0.710

``flow/view_spef.tcl`` now extracts once with OpenROAD from
``final.def`` and scales to each corner. The typical SPEF equals
sign-off's but for its date line.

Timing views
------------

Each of the six views carries setup and hold arcs on every timed input,
clock-to-output arcs, and ``min_clock_tree_path`` and
``max_clock_tree_path`` on both clocks. The fast views have hold arcs
on 93 inputs in ``func`` and 112 in ``shift``, from -0.63 to 0.79 ns
over their tables. At zero slew their clock tree paths run from 0.576
to 0.796 ns on smp_clk and from 0.342 to 0.374 ns on fab_clk.

The arcs are nominal, although the views are written with the 5%
derates set. At zero clock slew and 30 fF, ``rec_data[0]`` rises
2.604 ns after ``smp_clk`` in the slow view, where the session that
wrote it shows 2.743 ns late. OpenROAD's own ``write_timing_model`` gave
2.60 ns as well. A first trial top that kept the derates off the
block's instance came out up to 173 ps optimistic on the AHB read data
(97 failures). The top now derates the instance like any cell, which
leaves the outputs pessimistic by nearly the same amount on every port
(95 ps at slow on the record outputs, within 3 ps of each other).

Trial top
---------

``flow/view_trial.tcl`` links a top whose only cell is the block, read
from its view, with each pin tied to a top port by an ideal wire. The
routing context of the abstract was not ready, so no top wire was
extracted. Clocks, drivers, loads and derates are those of the block's
constraints. Each budget of the specification is counted from the
block's clock pin plus the midpoint of the view's clock tree paths at
the slew that reaches the pin (1.537, 1.014 and 0.704 ns on smp_clk,
0.838, 0.540 and 0.370 ns on fab_clk). Each corner ran in a session of
its own.

The flat figures come from ``flow/flat_slack.tcl`` on the routed block
with the project's constraints, the hand-off SPEF and all three corners
loaded. They equal sign-off's own output-port slacks within 1.7 ps at
every corner (198 ports in ``func``, 230 in ``shift``). The trial
figures rest on the views and are estimates.

.. list-table:: worst port slack, flat against the view (ns)
   :header-rows: 1

   * - mode
     - corner
     - input setup
     - input hold
     - output setup
     - output hold
     - largest difference
     - tolerance, smp_clk / fab_clk
   * - func
     - slow
     - 0.656 / 0.737
     - 0.255 / 0.323
     - 1.633 / 1.538
     - 0.471 / 0.392
     - +0.105
     - 0.174 / 0.104
   * - func
     - typ
     - 1.823 / 1.863
     - 0.152 / 0.209
     - 2.501 / 2.453
     - 0.272 / 0.208
     - +0.090
     - 0.121 / 0.074
   * - func
     - fast
     - 2.482 / 2.507
     - 0.083 / 0.102
     - 2.999 / 2.970
     - 0.164 / 0.116
     - +0.068
     - 0.090 / 0.057
   * - shift
     - slow
     - 25.834 / 25.870
     - 0.255 / 0.323
     - 25.800 / 25.750
     - 0.471 / 0.392
     - +0.105
     - 0.174 / 0.104
   * - shift
     - typ
     - 27.308 / 27.330
     - 0.152 / 0.209
     - 27.287 / 27.257
     - 0.272 / 0.208
     - +0.090
     - 0.121 / 0.074
   * - shift
     - fast
     - 28.156 / 28.169
     - 0.083 / 0.102
     - 28.127 / 28.107
     - 0.164 / 0.116
     - +0.068
     - 0.090 / 0.057

The worst ports are ``rec_ready`` (input setup in ``func``),
``smp_data[16]`` and ``ahb_hwdata[11]`` (input hold), ``rec_data[30]``
and ``ahb_hrdata[3]`` (output setup) and ``rec_valid`` (output hold).
The view is optimistic on inputs, since its setup and hold arcs are
nominal, and pessimistic on outputs, since the derate of the instance
also reaches the insertion delay inside the arc. Sign-off takes the late
arrival of its reference register for setup and the early one for hold,
where the top takes the midpoint. The tolerance is therefore 10% of the
clock's insertion delay, twice the derate, plus 20 ps for the table
lookup and the lumped pin loads.

Hand-off constraints
--------------------

``flow/reference_pins.tcl`` read each mode's constraints on the routed
block with the three corners loaded and the helper sourced, and took
the register that the helper chose::

    reference pins: smp_clk g_channel[1].u_channel.u_frame_acc.update_sync_a[10]$_DFFE_PP0P_/CLK slow mean 1.6075 register 1.6071
    reference pins: smp_clk g_channel[1].u_channel.u_frame_acc.update_sync_a[10]$_DFFE_PP0P_/CLK fast mean 0.7099 register 0.7114
    reference pins: fab_clk u_ahb.templates[318]$_DFFE_PN0P_/CLK slow mean 0.8718 register 0.8724

``scripts/handoff_sdc.py`` then wrote ``chert_svo_func.sdc`` and
``chert_svo_shift.sdc``. Read back without the helper, both gave the
flat slacks of all 235 signal ports at every corner to the fourth
decimal, with no message between reading and the end of the
constraints::

    flat slack: reading build/views/handoff/chert_svo_func.sdc
    flat slack: constraints read
    flat slack: sign-off helper absent

Sign-off picks a register for each corner alone, which lies within
0.1 ps of the mean, so its figures differ from those of the hand-off
constraints by up to 1.7 ps.

The router's timer takes the early arrival at a reference pin for setup
and the late one for hold, with reconvergence credit, which OpenSTA does
not. On ``rec_valid`` at the fast corner it read 3.409 and 0.115 ns
where sign-off reads 3.458 and 0.165 ns, so the flat and read-back
sessions run in OpenROAD.

Checks seen to fail
-------------------

``scripts/check_views.py`` failed on a read-back table with one slack
moved by 5 ps (``setup of rec_valid is 3.1134 with the hand-off
constraints, 3.1084 without``) and on the underated trial top above.
``scripts/handoff_sdc.py`` failed on a register table without fab_clk
(``no reference pin for fab_clk``). The first full run of the check
also failed on hold values beyond 1 ns at the largest slews of the slow
and typical views, so that bound applies to the fast views only.

Not checked
-----------

- In ``shift``, the ports whose budget names both clocks (``scan_en``,
  ``scan_in``, ``scan_out`` and both resets) are left out of the
  comparison. Their flat slack is set by the bounds between the clocks,
  which the views leave out, and the trial differed by up to 0.70 ns on
  ``scan_out`` and 0.55 ns on ``smp_rst_n``.
- ``smp_rst_n`` in ``func``, whose wire bound is no budget at the top.
- Top wires. The trial has ideal wires between its ports and the block.
- The hand-off constraints in any timer other than OpenSTA.
- ``make handoff`` as a whole. The GDS, netlist and abstract were not
  rebuilt, and nothing was written into ``build/handoff``.

On the layout of commit 95544a8
-------------------------------

The record run of sign-off at commit 95544a8 (routed DEF 761b1487) ran
``make check-views`` as one of the project checks of ``make signoff``,
on views that the same run had written into ``build/handoff``. It
passed. The worst port slacks of ``func``, flat against the view:

.. code-block:: text

   record run of commit 95544a8, make check-views (excerpt)
   func slow input hold: worst smp_data[23] 0.306 ns flat, 0.427 ns through the view
   func slow input setup: worst rec_ready 0.649 ns flat, 0.710 ns through the view
   func slow output hold: worst rec_valid 0.838 ns flat, 0.709 ns through the view
   func slow output setup: worst rec_data[38] 1.787 ns flat, 1.715 ns through the view
   func fast input hold: worst smp_data[17] 0.087 ns flat, 0.148 ns through the view
   func fast output hold: worst rec_valid 0.298 ns flat, 0.234 ns through the view
   largest difference: func fast hold of smp_data[31], +0.083 ns against 0.105 ns allowed
   check views: 2298 port slacks compared, 0 failures

Where the closure record in ``runs/`` gives sign-off's slack on the same
port, the flat figure is within 1 ps of it: 0.087 ns flat against
0.088 ns for the hold of ``smp_data[17]`` at the fast corner, and
1.787 ns against 1.786 ns for the setup of ``rec_data[38]`` at the slow
corner.
