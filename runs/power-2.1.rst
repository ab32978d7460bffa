Power of release 2.1, the 256x32 part
=====================================

Release 2.1 judges the 256x32 part's power with the macro accesses
counted in full and takes 22.1 mW out of it by clock enables, with the
ports, registers, function, clocks, outline, pin sides and macros of
release 2.0 (plan, section Power recovery).

Macro accesses counted in full
------------------------------

``make macro-power`` simulates the workload run of the locked testbench
on the RTL with a counter bound to each macro port
(``tests/macro_duty.sv``), which counts at every rising edge of the
port's clock the combination of its ``MEN``, ``WEN`` and ``REN`` pins.
``scripts/macro_power.py`` weighs each combination with the energies of
the clock pin's conditions in the kit's typical Liberty, adds a bound
for the other input pins, and takes off what sign-off's
``power/instances.tsv`` gives the instance. The setting is the highest
difference over the instances of a kind. On the release 2.0 layout:

.. list-table:: Macro access power by instance kind, workload at 140 MHz, mW
   :header-rows: 1

   * - kind, instances
     - clock conditions
     - other inputs (bound)
     - full
     - sign-off
     - left out (setting)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 8 banks
     - 1.044
     - 0.031 to 0.032
     - 1.075 to 1.076
     - 0.175
     - 0.901 to 0.901 (0.901)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 4 histories
     - 0.140 to 0.143
     - 0.002 to 0.003
     - 0.143 to 0.146
     - 0.131 to 0.134
     - 0.012 to 0.012 (0.012)
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``, 8 banks of release 1.3
     - 1.510 to 1.511
     - 0.008 to 0.009
     - 1.518 to 1.519
     - 0.409 to 0.410
     - 1.109 to 1.110 (1.110)

The counted read duty of a 256x32 bank is 6,247 of 50,947 edges
(0.1226), which equals the high fraction of its read enable in
sign-off's activity (0.1226). Sign-off counts the read with that duty
squared. The setting is written to
``signoff/chert_svo_256x32.macro_power.toml``, which the part's
sign-off configuration includes. Sign-off merges its ``[power]`` rows
with those of the supply feed points and adds them to ``power_mw`` and
``macro_power_mw`` only, so ``power/instances.tsv`` and the internal
power stay as they were and the script cannot count them twice.
``make check-macro-power`` remakes the setting from the last sign-off
run and fails when it differs from the committed file. It was seen to
fail with the bank's row changed to 0.910 mW:

.. code-block:: text

   2c2
   < macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.910
   ---
   > macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.901
   make: *** [Makefile:342: check-macro-power] Error 1

The script itself was seen to fail on a duty log with one history
instance left out:

.. code-block:: text

   macro_power: g_channel[3].u_channel.u_history.u_sram.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist)
   is in build/signoff/full/power/instances.tsv but not in the duty log build/macro_duty/fail_probe/duty_missing.log

Baseline
--------

The layouts of release 2.0 (routed DEF 44b1a7c8, commit 65892cb) and
release 1.3 (routed DEF 1280aad2, revision 2 of the 1.3 base, built
from commit 7c8cd0d in a checkout of its own) were judged again on power
alone (``signoff run ... --only power`` with the setting included, each
with its own output folder). Both ran the power check to PASS. The
release 2.0 figure with the full count, 88.47 mW, is this release's
baseline, and it misses the power goal of 86.0 mW.

.. list-table:: Power with sign-off's count and with the full count, workload, typical corner, mW
   :header-rows: 1

   * - figure
     - release 2.0, signed off
     - release 2.0, full count
     - release 1.3, signed off
     - release 1.3, full count
   * - power
     - 81.21
     - 88.47
     - 83.66
     - 92.59
   * - clock
     - 27.17
     - 27.17
     - 27.98
     - 27.98
   * - sequential
     - 46.09
     - 46.09
     - 45.97
     - 45.97
   * - combinational
     - 6.01
     - 6.01
     - 5.90
     - 5.90
   * - macro
     - 1.94
     - 9.20
     - 3.81
     - 12.74
   * - internal
     - 61.96
     - 61.96
     - 64.44
     - 64.44
   * - switching
     - 19.22
     - 19.22
     - 19.18
     - 19.18
   * - leakage
     - 0.035
     - 0.035
     - 0.035
     - 0.035

The 1.3 base's layout (DEF 89c659dd) gives the same with its own
power-only run, 92.59 mW.

Where the power goes
--------------------

``make power-split`` on the baseline run gives
:doc:`power-2.1-split-2.0`. Flip-flops without a clock gate draw
23.5 mW, as much as the 18,935 behind gates (22.6 mW), and in 99.4% of
their clocked cycles their data does not change. The largest groups are
the divider pipeline of ``svo_peak`` (1,808 flip-flops, 9.95 mW), the
configuration shadow registers (1,011, 6.05 mW), whose write enable
came from the fabric domain's held message, so synthesis reported them
as 1,000 bits with an untimed enable and did not gate them, the
tracker's and trellis's copies and delays (592, 3.43 mW) and the
accumulator's capture stage (328, 2.06 mW). The 2,468 gates open for
0.136 of the cycles on the mean and 0.300 at most, so no gate stands
open. Behind the gates the flip-flops idle in 77% of their clocked
cycles, most of it in the delay line (8.3 mW), which the plan leaves
for a later release.

Attempt 1: clock enables
------------------------

The RTL of commit 99a73b3 gives the four groups enables (plan, section
Power recovery). Synthesis then gated 22,459 bits with 2,948 gates, 38
of them keeping a multiplexer, and reported no bit with an untimed
enable (release 2.0: 18,935 bits, 2,468 gates, 1,000 untimed). The
flow of release 2.0 laid it out twice, and both layouts routed with no
router or antenna marker.

Layout 1 (routed DEF 7be7f12e) had the flow of release 2.0 unchanged. A
run of the power, IR, timing, clock and electrical checks, with the
setting included, gave 65.81 mW, and the plain full sign-off of it with
the record written (``make signoff SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record``
at commit acbfa2b, whose flow inputs equal those of the layout) ended
SIGNOFF PASS with 29 checks passed, the kit's extra DRC rules included
(the ``drc`` check took 5,079 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5079 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... synth_cells=1.2044e+05 ... power_mw=65.808 period_ns=7.142 setup_slack_ns=0.29682 hold_slack_ns=0.058661 ...
   SIGNOFF PASS chert_svo-256x32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its whole-design mutant draw caught 29 of 30 and 19 of 20 (release 2.0:
28 and 19), and coverage reached 99.47% of lines and 98.73% of branches.
One project check failed, the spare report:

.. code-block:: text

   u_sync_lost.stage[7]  flop  fabric  u_sync_status.stage[0]  spare_sync_flop_7  217.6  200  far
   spare report: FAIL (1 needs without a free spare within the bound)

The spare group of the status synchronizers stood at the centre of
their 16 flip-flops, as in release 2.0. On this layout those flip-flops
spread from y 669 to 915 um, the centre came 184 um from the first
stage of the first status bit, which is the anchor of the first
revision's new synchronizer flip-flops, and the eighth of them found no
free spare within 200 um. The layout was not released and its record
was not committed.

Layout 2 (routed DEF daa993dd) puts that group at the spare report's
anchor (``flow/settings.tcl``, commit cb19ef9), and the flow rebuilt the
layout from the floorplan. The spare report gives 27 of 27 needs a free
spare within 200 um. The record run of the record's own checks
(``signoff run signoff/chert_svo_256x32.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained
--record``) wrote the figures of commit a72f073, and a run of the
electrical, clock and IR checks passed on it. ``make power-split`` on
the record run gives :doc:`power-2.1-split-2.1`. The per-gate lists,
with each gate's registers and enable duty, are
``runs/power-2.1-gates-2.0.csv`` and ``runs/power-2.1-gates-2.1.csv``,
written by the same script.

.. list-table:: Power by unit, full count, mW
   :header-rows: 1

   * - unit
     - release 2.0
     - layout 1
     - layout 2
     - change (layout 2)
   * - ``svo_peak`` (four channels)
     - 16.85
     - 6.05
     - 6.01
     - -10.84
   * - ``svo_cdc_config``
     - 7.04
     - 0.86
     - 0.89
     - -6.14
   * - ``svo_tracker`` and ``svo_trellis``
     - 5.24
     - 2.44
     - 2.47
     - -2.77
   * - ``svo_frame_acc`` (with its macros)
     - 14.80
     - 13.63
     - 13.67
     - -1.13
   * - clock network shared
     - 8.90
     - 7.43
     - 7.85
     - -1.05
   * - every other unit
     - 35.64
     - 35.40
     - 35.48
     - -0.16
   * - total
     - 88.47
     - 65.81
     - 66.37
     - -22.09

The saving of layout 2 is 25.0% of the baseline against the aim of
10%, and more than the plan expected (about 20 mW), because the gated
groups took their share of the branches with them: the clock tree
buffers draw 16.61 mW against 20.75 mW, while the clock gates draw
7.44 mW against 6.42 mW. Flip-flops without a gate now draw 3.66 mW
(680 of them). The two layouts differ by 0.57 mW, most of it in the
shared clock network.

.. list-table:: Layouts of release 2.1 against release 2.0 (clock figures from the clock report on sign-off's parasitics, slow corner)
   :header-rows: 1

   * - figure
     - release 2.0 (DEF 44b1a7c8)
     - layout 1 (DEF 7be7f12e)
     - layout 2 (DEF daa993dd)
   * - power, sign-off's count (mW)
     - 81.21
     - 58.55
     - 59.12
   * - power, full count (mW)
     - 88.47
     - 65.81
     - 66.37
   * - clock power (mW)
     - 27.17
     - 23.48
     - 24.05
   * - setup slack, slow (ns)
     - +0.597
     - +0.297
     - +0.032
   * - hold slack, fast (ns)
     - +0.076
     - +0.059
     - +0.069
   * - ``smp_clk`` skew over the registers (ns), aim 0.25
     - 0.411
     - 0.489
     - 0.291
   * - ``smp_clk`` mean and latest arrival (ns), aim 1.70 latest
     - 1.971, 2.228
     - 1.979, 2.335
     - 2.114, 2.279
   * - macro clock pins (ns)
     - 1.934 to 2.078
     - 1.970 to 2.207
     - 2.106 to 2.235
   * - cells, synthesis (placed, as sign-off counts them)
     - 122,049
     - 120,445 (144,583)
     - 120,445 (143,450)
   * - routed wire (m)
     - 7.99
     - 7.84
     - 7.84
   * - IR drop (%)
     - 0.106
     - 0.079
     - 0.071

The worst setup path of layout 2 runs from channel 2's ``clear`` to
bit 56 of its history macro's write data, through a repair chain whose
inverters drive 167 and 179 fF with slews of 1.05 and 1.24 ns, where
layout 1's worst path had +0.297 ns. The slack holds at +0.032 ns, and
the electrical check passes, so layout 2 was released as it is:

.. code-block:: text

   6  167.4855    1.0496    0.7653    5.1464 ^ rebuffer32859/Y (sg13g2_inv_1)
   1  179.4426    1.2393    1.4672    8.7041 ^ rebuffer21740/Y (sg13g2_inv_1)
                                       0.0322   slack (MET)

Release run
-----------

The release run, ``make signoff`` from a clean checkout of commit
a72f073 with an empty ``build/``, rebuilt the layout to the same routed
DEF (daa993dd), judged it with the release bars and the macro setting
included, and ran every project check. It ended with make status 0
after 57 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.2044e+05 ... wire_length_um=7.8363e+06 power_mw=66.374 period_ns=7.142 setup_slack_ns=0.03223 hold_slack_ns=0.068521 ...
   SIGNOFF PASS chert_svo-256x32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   macro power: signoff/chert_svo_256x32.macro_power.toml matches build/signoff/full
   scan flush: PASS, 16 chains over 1534 cycles
   spare report: PASS
   check views: 2298 port slacks compared, 0 failures
   make status 0 after 57 min

The whole-design mutant draw caught 29 of 30 and 19 of 20, and coverage
reached 99.47% of lines and 98.73% of branches. Every project check
passed: floorplan (63.4% of the L core), route, withdrawn macro, macro
count, equivalence, four-state reset, scan flush, synchronizer delay,
abstract, timing views, spare report (27 of 27 within 200 um), macro
power setting, gate checks (6 runs, 5 groups), accumulator testbench
(6 cases) and clock report. ``.ci/run`` on a72f073 with an empty HOME
ended with status 0 after 15 minutes.

The release bars leave out the kit's extra DRC rules. The plain full
check of the release layout (``make signoff SIGNOFF_RELEASE=
SIGNOFF_FLAGS="--record -j 4"`` at commit 2188224, whose flow inputs
equal those of a72f073) rebuilt nothing, ran them and passed, and wrote
a record equal to the committed one. Every project check passed, as in
the release run. It took about two hours, beside the release run and CI.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4983 s
   PASS  mutants      2 of 2 items passed, 6761 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS chert_svo-256x32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
