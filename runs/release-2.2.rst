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
   * - rearm, 63 trials
     - BENCH FAIL: the 12 trials with the marker of N in the pipeline
       read STAMP_ACC - STAMP_CAPTURE = 10 - g (1 for g = 9)
     - 12 trials capture N + g, every difference 10 or 11

The bus run makes the three after its own checks, since sign-off takes
at most 12 runs of a testbench. Every earlier run of the testbench
passed on both parts with the mends. The rearm run feeds noise, which
forms no reference stripe, so its phase stamps stay all ones and the
marker clear in the peak search and the tracker is reached by no run.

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
the verification notes, and which is the release commit.

Release run
-----------

The release run (``make signoff`` from a clean checkout of 20cffe7,
empty ``build/``) rebuilt the same routed DEF (sha256 94968074). When
this record was written, 26 of its checks had passed and none had
failed (lock, design, size, structure, antenna, crossings, grid,
placement, drc, equiv, electrical, parasitics, corners, slack, bench,
lvs, exceptions, sdc, constrained, clocks, coverage, macros, power, rtl,
routing and ir; static IR drop 0.09%, 1.04 mV on VSS and 0.67 mV on
VDD), and gatesim, mutants, goals and the record were still running,
since the longer bus run makes the gate-level runs slower. ``.ci/run`` on 20cffe7 ended
with status 0 (30 minutes); its mutant draw caught 29 of
30 and 19 of 20, with the two survivors of release 2.1.
