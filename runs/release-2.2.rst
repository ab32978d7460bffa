Release 2.2: three faults at the ports mended
=============================================

Release 2.2 is release 2.1 of the 256x32 part with three faults mended
that legal input showed at the ports of both parts, at 3 and 8
correlators and with both clocks at their rated frequencies. The
interface changed first (Channel states, Bus transfers, Latency), then
the plan (sections Pipeline and Memories, reviewed as cases H-1 to H-9),
then the RTL, and each fault has a testbench run that fails on release
2.1's sources and passes on release 2.2's. The reference model holds
none of the three rules (it does not model channel states, bus timing or
a second arm), so it did not change.

Faults
------

**Disable during the clear.** A channel written on in CTRL and off 5 to
25 sample cycles later went off as soon as the ENABLE bit of 0 arrived,
while the zero fills of ``svo_history`` and ``svo_frame_acc`` ran on to
their last word with the fill ahead of every bus read. STATUS showed
the channel off, and a history read then waited for the rest of the
history fill. The clear now stops in the edge at which the channel
turns off (``clear_stop``), and a stop wins over a start in the same
cycle, which a fabric reset seen one cycle after a CTRL message with
ENABLE set would otherwise reach.

**History read under a full stripe rate.** ``svo_history`` served a
bus read only in a cycle with no fill, no waiting B stripe and no new
stripe. With WIN_LEN 2, no thresholds and the pattern of the
history_bound run, both azimuths decide a stripe on every second
interpolated sample and the port is written in every cycle, so a read
held the AHB bus for as long as the pattern lasted. A read that has
waited seven cycles now takes the port in the eighth, and the stripes
of that cycle are not logged. The crossing's stages bound every
sample-domain read to 14 wait states at the rated clocks, 15 with an
extra synchronizer cycle (plan, section Memories).

**Second LAT_ARM with a mark in flight.** A new arm cleared the
pending stamps but left the old marker's bits in the datapath. Once the
new marked sample set the pending flags, the old marker's accumulator
write loaded STAMP_ACC, g cycles early. A new arm now clears the marker
in the input register, the interpolator, the delay line, the stage
registers, the accumulator, the peak search's slots and outputs and the
tracker, and a sample accepted at the arm's edge carries no marker.

Runs
----

``make port-tests`` runs clear_stop, history_bound and rearm on both
parts at 3 and 8 correlators at the rated 7.843 ns sample clock.
``PORT_TESTS_RTL`` took release 2.1's sources (commit a72f073) for the
first column.

.. list-table:: Port runs on the sources of release 2.1 and 2.2, both parts, 3 and 8 correlators
   :header-rows: 1

   * - run
     - release 2.1 (12 of 12 failed)
     - release 2.2 (12 of 12 passed)
   * - clear_stop, 28 trials
     - BENCH FAIL: the first history read after STATUS shows the channel
       off ends after 140 to 142 wait states, and the entries that a
       stopped clear leaves read 0
     - first read after the turn-off 9 or 10 wait states, 22 reads
       while CLEARING reads 1 end with ERROR, 0 mismatches
   * - history_bound, 40 reads
     - BENCH FAIL: the first read held the bus for 4,773 fabric cycles at
       3 correlators and 4,780 at 8
     - 13 or 14 wait states (bound 15), 9 or 10 with the port idle,
       HIST_PTR at most 3 short of one entry a cycle, 0 mismatches
   * - rearm of commit 20cffe7, 63 trials
     - BENCH FAIL: the 12 trials with the marker of N in the pipeline
       read STAMP_ACC - STAMP_CAPTURE = 10 - g (1 for g = 9)
     - 12 trials capture N + g, every difference 10 or 11
   * - rearm of commit cb58545, 99 and 352 trials
     - BENCH FAIL: 252 wrong trials at 3 correlators, 259 at 8
     - 0 wrong; 352 second-part trials capture, 143 to 155 load
       STAMP_PHASE

The bus run makes the three after its own checks, since sign-off takes
at most 12 runs of a testbench. Every earlier run of the testbench
passed on both parts with the mends. The rearm run of 20cffe7 fed
noise only and reached few of the marker clears; the section below
gives its second part.

A review of the changed plan and interface (cases H-1 to H-9 in
``doc/design_review.rst``) found one case serious as worded (a read
that arrives as the channel starts clearing), which the RTL already
serves before the fill's first write, and eight points of wording; none
changed the RTL. The stop-over-start order of the fills came from
reading the RTL after the first layout of the mends, so that layout
(DEF a45cb32c, setup +0.618 ns on sign-off's parasitics) was dropped
and the part laid out again.

Layout and sign-off
-------------------

The mended RTL synthesizes to 120,882 cells (release 2.1: 120,445),
23,029 of them registers; the forced read's wait counter, the fill stop
and the marker clears account for the difference. ``make final`` laid
it out in 5 min 50 s with no router or antenna marker (routed DEF
sha256 94968074). The flow and its settings are those of release 2.1.

A plain full check with ``--record`` (``make signoff SIGNOFF_RELEASE=
SIGNOFF_FLAGS="--record -j 4"``) was started at commit 2acbef5 on that
layout and stopped for time after 2 h 24 min. By then 23 checks had
passed (lock, design, size, structure, equiv, crossings, placement,
bench, rtl, parasitics, electrical, corners, slack, lvs, antenna,
exceptions, clocks, sdc, constrained, power, grid, routing and
coverage), no check had failed, and the kit's extra DRC rules were
still running, so they were not judged on this layout. Mutants,
gatesim, drc, ir, goals and the record had not reported. The record was then renewed by a run of the
record's own checks on the same DEF (SIGNOFF PARTIAL, 11 passed):

.. code-block:: text

   figures: synth_cells=1.2088e+05 cell_area_um2=2.6816e+06 wire_length_um=7.9004e+06
   power_mw=67.954 setup_slack_ns=0.60112 hold_slack_ns=0.042793
   timed_endpoints=1.7207e+05 excepted_endpoints=99114

.. list-table:: Record of release 2.1 and release 2.2
   :header-rows: 1

   * - figure
     - release 2.1 (DEF daa993dd)
     - release 2.2 (DEF 94968074)
   * - setup, slow corner, 7.142 ns
     - +0.032 ns
     - +0.601 ns (channel 0's accumulator read, bank 0 to ``capture_b``)
   * - hold, fast corner
     - +0.069 ns
     - +0.043 ns
   * - power, full count / sign-off's count
     - 66.37 / 59.12 mW
     - 67.95 / 60.70 mW
   * - clock network
     - 24.05 mW
     - 25.37 mW
   * - cells (synthesis)
     - 120,445
     - 120,882
   * - routed wire
     - 7.84 m
     - 7.90 m
   * - ``smp_clk`` skew, mean, latest (slow, clock report)
     - 0.291, 2.114, 2.279 ns
     - 0.351, 2.016, 2.196 ns

The clock report was read on the parasitics that the stopped full check
had extracted from the same DEF. The skew grew and the latest arrival
fell, as between release 2.1's two layouts; both stay in
``signoff/pending``.

Two faults of the testbench after the record
---------------------------------------------

``.ci/run`` on the record's commit 67ae776 failed in ``make
sync-jitter``: in the bus run under the synchronizer delay models, the
rearm part bounds the crossing delay of an arm from below and above,
and with the models that delay changes by a cycle between writes, so
the bounds crossed in 7 of 8 seeds:

.. code-block:: text

   bus.1  ... BENCH FAIL bus: LAT_ARM took effect later than 60.163 ns after one write and earlier than 55.741 ns after another

Under the models the run now neither compares the bounds nor requires a
trial in flight, and its stamp checks stay (8 of 8 pass). The same CI
run's mutant draw caught 29 of 30 and 18 of 20, where release 2.1's
caught 19 of 20 in control logic: the read request of the crossing that
reaches channel 2 from a read of any channel survived, since the forced
read now ends the extra read of channel 2 before the real one is
issued, which was how the bus run's read behind stripe writes had seen
it. history_bound now restarts channels 2 and 3 on one edge and feeds
them the same 4,096 samples twice, once with 16 history reads of
channels 0 and 1 and once with none, and requires their HIST_PTR and
entries to match. It fails on the mutant (HIST_PTR 224 with reads, 246
without) and passes on the RTL of both parts at 3 and 8 correlators.
Both changes are in commit 20cffe7, which changes only the testbench and
the verification notes.

The marker clears, probed
------------------------

The rearm run fed noise, so no marked sample reached a loop update. A
probe removed each of the 13 marker clears of a new arm in turn from a
copy of the RTL and made the rearm run of commit 20cffe7 on both parts
at 3 and 8 correlators. Only two of them made it fail (the delay line's
tap marker, 3 wrong trials, and the chip-sum stages, 9); the other 11
changed no run, among them every clear from the accumulator on. The
second arm of that run takes effect 4 to 11 samples after sample N, so
it never met the marker in the input stage, and the noise loads no
phase stamp.

Commit cb58545 adds a second part to rearm on the load pattern of
history_bound, whose reference stripes update the loop, with the
second arm written from 11 samples before to 10 after sample N (352
trials), and takes the first part's j up to 10 (99 trials). On that
pattern the loop holds the step near MIN_STEP, and single arms on it
read STAMP_ACC - STAMP_CAPTURE = 12 in 5 of 2,000, with 24 for
STAMP_PHASE. A trace of the input stage showed each time two samples in
a row without a strobe after a phase correction. The RTL and the
reference model count both stamps from the strobe's sample, so only the
interface was wrong: its section Latency said one cycle later for a
sample without its own strobe (commit 0d110e2 gives the rule). The
second part therefore checks STAMP_ACC - STAMP_CAPTURE from 10 to 12
and STAMP_PHASE - STAMP_ACC = 12, and the first part keeps 10 or 11
and 22 or 23.

.. list-table:: rearm with each marker clear removed, wrong trials in the runs at 3 / 8 correlators (both parts alike)
   :header-rows: 1

   * - clear removed
     - rearm of 20cffe7
     - rearm of cb58545
   * - input register (``in_marker``)
     - 0 / 0
     - 9 / 9
   * - marker waiting for a strobe (``marker_pending``)
     - 0 / 0
     - 0 / 3
   * - interpolator stages (``marker1``, ``marker2``, ``z_marker``)
     - 0 / 0 each
     - 15 to 36 each
   * - delay line tap (``tap_marker``)
     - 3 / 3
     - 27 / 32
   * - chip-sum stages (``stage_marker``)
     - 9 / 9
     - 63 / 65
   * - accumulator input and output (``update_marker``, ``u_marker``)
     - 0 / 0 each
     - 6 to 10 each
   * - peak search slots and output
     - 0 / 0 each
     - 2 to 59 each
   * - tracker's held marker (``update_marker``)
     - 0 / 0
     - 2 / 4
   * - tracker's update marker (``upd_marker``)
     - 0 / 0
     - 0 / 0
   * - none (the RTL of release 2.2)
     - 0 / 0
     - 0 / 0
   * - release 2.1's sources
     - 12 / 12
     - 252 / 259

The tracker's update marker lasts one cycle, and an arm that meets it
clears the pending flag of STAMP_PHASE at the same edge, while a new
capture can set the flag one edge later at the earliest, so that clear
changes no stamp. The clear of the marker that waits for a strobe is
caught only at 8 correlators, where the trials fall differently. The
RTL did not change.

Release runs
------------

The first release run, ``make signoff`` from a clean checkout of
20cffe7, ended with the session before its verdict (27 checks passed,
none failed, gatesim 24 of 24 at 7,937 s). A second one of 20cffe7 was
stopped after 9 checks when the rearm run gained its second part.
``.ci/run`` on 20cffe7 ended with status 0 (30 minutes).

The release run of cb58545 (``make signoff`` from a clean checkout,
empty ``build/``) rebuilt the same routed DEF (sha256 94968074) and
ended SIGNOFF PASS with the release bars, but one project check failed,
so release 2.2 is not signed off by it (``make`` status 2 after
192 min):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 8570 s
   PASS  mutants      2 of 2 items passed, 8952 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo-256x32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   read_data_mux[13]  mux  -  port:ahb_hrdata[13]  spare_read_mux_5  205.9  200  far
   spare report: FAIL (1 needs without a free spare within the bound)

Every other project check passed: floorplan, withdrawn macro, macro
count, route, equivalence of the routed netlist, four-state reset, scan
flush (16 chains over 1,535 cycles), synchronizer delay (8 seeds, three
models), abstract, views (2,298 port slacks, 0 failures), macro power
setting, gate checks, accumulator testbench, port runs (12 of 12) and
the clock report. Static IR drop was 0.0865% (1.04 mV on VSS, 0.67 mV
on VDD), the mutant draw caught 29 of 30 and 19 of 20 with the two
survivors of release 2.1, and coverage was 99.48% of lines and 98.77%
of branches. ``.ci/run`` on cb58545 ended with status 0 (37 minutes).

The kit's extra DRC rules, which the release bars leave out at this
size, were run alone on the same GDS by ``signoff run
signoff/chert_svo_256x32.toml --only drc`` with its own output folder:
862 rules against the release run's 590, no marker (drc 10,041 s,
beside the release run).

Spare report
------------

The spare report had not been run on DEF 94968074 before its release
run. Its needs list (the cells of revision 2) wants a multiplexer within
200 um of the driver of each of the read data bits 8 to 13. The drivers
of the two halves of the read data port stand in two columns about
160 um apart (x near 240 um for bits 0 to 15, near 85 um for bits 16 to
31), and the read group stood at the centre of all 32, at (74.6, 692.6)
um, beside the upper half. Bits 8 to 12 took the four multiplexers of
the bus group and one of a general group, and bit 13 the nearest of the
read group at 205.9 um. Release 2.1's layout passed with the same
groups, so the margin was small on both.

Each half of the read data port now has a read group of its own at the
centre of its drivers (``flow/spares.tcl``; plan, section The 256x32
derivative, Spare cells), which adds 22 spare cells (764, 124 of them
flip-flops). The part was laid out again with that change.

Second layout and its record
----------------------------

``make final`` at commit ab0fc75 laid the part out in 6 min 12 s (routed
DEF sha256 0b4bcdd9, 0 router and antenna markers, flow estimate setup
+0.525 ns and hold +0.049 ns). The read groups stand at (239.4, 713.5)
and (76.0, 664.0) um. On this DEF the spare report passed (bit 13 at
111.4 um from ``spare_read0_mux_0``, every need within 200 um), and so
did the route check, the floorplan check (utilization 63.5%), the
withdrawn and macro checks, the equivalence of the routed netlist with
the RTL (``make equiv``: EQUIVALENT) and the scan flush (16 chains over 1,535
cycles; 15 of 1,459 or 1,460 flip-flops and chain 15 of 1,260, two more
than on DEF 94968074, whose chain 15 held 1,258 flip-flops where the
earlier notes had given 1,260).

The record was renewed at commit 3f24074 by a run of the record's own
checks on this DEF (SIGNOFF PARTIAL, 11 passed, 24 min):

.. code-block:: text

   figures: synth_cells=1.2088e+05 cell_area_um2=2.6861e+06 wire_length_um=7.923e+06
   power_mw=66.716 setup_slack_ns=0.46235 hold_slack_ns=0.014637
   timed_endpoints=1.7208e+05 excepted_endpoints=99122

.. list-table:: The two layouts of release 2.2
   :header-rows: 1

   * - figure
     - DEF 94968074
     - DEF 0b4bcdd9
   * - setup, slow corner, 7.142 ns
     - +0.601 ns (channel 0's accumulator read)
     - +0.462 ns (channel 2's history read, macro to ``read_data``)
   * - hold, fast corner
     - +0.043 ns
     - +0.015 ns (channel 2's peak output to the accumulator's ``u_a``)
   * - power, full count / sign-off's count
     - 67.95 / 60.70 mW
     - 66.72 / 59.46 mW
   * - clock network
     - 25.37 mW
     - 24.14 mW
   * - spare cells
     - 742
     - 764
   * - routed wire
     - 7.90 m
     - 7.92 m
   * - ``smp_clk`` skew, mean, latest (slow, clock report)
     - 0.351, 2.016, 2.196 ns
     - 0.540, 2.140, 2.470 ns

The tree of the second layout is slower at the accumulator write and
capture registers of channels 2 and 3 (latest 2.470 ns), and its skew
and latest arrival replace the first layout's in ``signoff/pending``.
IR drop, DRC, LVS, the gate-level runs and the remaining project checks
on this DEF come from the release run below.

``.ci/run`` on 3c8b989 (docs only after 3f24074) ended with status 0
(44 minutes, beside the release run of 3f24074).

Release run of c6ae6b1
----------------------

The first release run of 3f24074 (``make signoff SIGNOFF_FLAGS="-j 8"``
from a clean checkout) ended with the session after the crossings check
and was not observed. The release was then run from a clean checkout of
c6ae6b1, whose changes after 3f24074 are in ``README.md``, ``doc/`` and
``runs/`` only. Its flow rebuilt the routed DEF with sha256 0b4bcdd9.

In that first ``make signoff`` the machine's memory limit stopped the
sign-off command after the constrained check (the kernel's out-of-memory
handler ended its main process at 11.8 GB), while a run of the drc check
alone with the extra rules shared the machine's 47 GB. The project
checks that followed all passed except the macro power check, which
found no power report of sign-off (``make`` status 2 after 92 min).
``make signoff`` was then run again in the same checkout with nothing
else heavy beside it. Make found the flow and the hand-off set up to
date, the sign-off command ran again in full with an empty output
folder, and the project checks whose inputs had changed ran again
(``make`` status 0 after 85 min):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3288 s
   PASS  lvs          11 of 11 items passed, 3301 s
   PASS  ir           2 of 2 items passed, 4722 s
   PASS  gatesim      24 of 24 items passed, 4882 s
   PASS  mutants      2 of 2 items passed, 5010 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chert_svo-256x32: 30 passed; not applicable: frozen, rebuilt, levels, faults

Over the two runs every project check passed: floorplan, withdrawn
macro, macro count, route, equivalence of the routed netlist
(EQUIVALENT), four-state reset, scan flush (16 chains over 1,535
cycles), synchronizer delay (8 seeds, three models), abstract, views
(2,298 port slacks, 0 failures), spare report, macro power setting
(second run), gate checks, accumulator testbench, port runs (12 of 12)
and the clock report. Equivalence, four-state reset, synchronizer
delay, gate checks, accumulator testbench and port runs read no output
of sign-off, so they passed in the first run and had nothing to redo in
the second. The other checks ran again in the second run and passed.

.. list-table:: Release run of c6ae6b1, DEF 0b4bcdd9
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner, 7.142 ns
     - +0.462 ns (channel 2's history read, macro to ``read_data``)
   * - hold, fast corner
     - +0.015 ns
   * - power, full count / sign-off's count / clock network
     - 66.72 / 59.46 / 24.14 mW
   * - static IR drop, VSS / VDD
     - 0.0665% (0.798 mV) / 0.0468% (0.561 mV)
   * - mutants, whole design / control
     - 29 of 30 / 19 of 20, the two survivors of release 2.1
   * - coverage, lines / branches
     - 99.48% / 98.77%
   * - ``smp_clk`` skew, mean, latest (slow, clock report)
     - 0.540, 2.140, 2.470 ns
   * - macro clock pins, slow corner
     - 2.085 to 2.381 ns

The kit's extra DRC rules were run on the same DEF's GDS by ``signoff
run signoff/chert_svo_256x32.toml --only drc -j 4`` with its own output
folder, beside the first release run: 862 rules, no marker (drc
10,269 s).

Because the sign-off command of that run was stopped once, the release
was run again from a clean checkout of 71ea83b (docs only after
c6ae6b1), with nothing heavy beside it. It ran without a stop, rebuilt
DEF 0b4bcdd9 and ended SIGNOFF PASS with the release bars (30 passed,
record 18 of 18, goals 10 of 10) and the same figures as the table
above, and every project check passed (``make`` status 0 after
126 min):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3786 s
   PASS  ir           2 of 2 items passed, 3961 s
   PASS  gatesim      24 of 24 items passed, 4682 s
   PASS  mutants      2 of 2 items passed, 4818 s
   SIGNOFF PASS chert_svo-256x32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   spare report: PASS
   scan flush: PASS, 16 chains over 1535 cycles
   check views: 2298 port slacks compared, 0 failures

``.ci/run`` on 71ea83b ended with status 0 (34 minutes).

Release 2.2 is signed off at commit c6ae6b1. The clock aims for skew
and latest arrival stay missed and listed in ``signoff/pending``, and
the hold slack of +0.015 ns is the thinnest of the part's layouts.

Release run with the turn_off run
---------------------------------

The testbench gained the run turn_off (``runs/turn-off.rst``), which
the bus run makes after rearm. Commit 115e80a differs from c6ae6b1 only
in the testbench, the port-run make include and its list in
``tools/README.rst``, and documents. ``make signoff`` from a clean
checkout of 115e80a with an empty ``build/`` rebuilt DEF 0b4bcdd9 and
ended SIGNOFF PASS with the release bars (30 passed, record 18 of 18,
goals 10 of 10) with the figures of the table above, and every project
check passed, the 16 port runs among them (``make`` status 0 after
62 min):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 2046 s
   PASS  gatesim      24 of 24 items passed, 2156 s
   PASS  ir           2 of 2 items passed, 2264 s
   SIGNOFF PASS chert_svo-256x32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan flush: PASS, 16 chains over 1535 cycles
   check views: 2298 port slacks compared, 0 failures
   256x32-c3-turn_off.log: turn_off: 17 trials, first record on every channel by sample 42, last accepted sample known in 11, record dropped up to sample 33 and kept from 34, 0 records too late

In the gate-level runs of the bus run, on both netlists from all four
start states, turn_off took 15 trials and found the same boundary;
under the synchronizer delay models it took 5 to 20 trials. Mutants
stay at 29 of 30 and 19 of 20, coverage at 99.48% and 98.77%.
``.ci/run`` on 115e80a with an empty HOME ended with status 0
(29 minutes).
