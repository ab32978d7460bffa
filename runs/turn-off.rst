Turn-off at the edge that completes a record
============================================

A copy of the RTL without one statement, the tracker's clear of
``record_push`` while the channel is off or clearing, passed every run
of the testbench. The testbench gained the run turn_off, which fails on
that copy and passes on the RTL. No RTL changed.

Cause
-----

The tracker raises ``record_push`` for one cycle when a record is
complete, and the channel pushes it into its FIFO in that cycle unless
``clear`` is set. When the channel turns off at the very edge at which
``record_push`` rises, the push is blocked and the record is dropped,
as the interface asks of a record still being built. Without the clear,
``record_push`` then stays set through the off state and the whole
clear, while the record data is cleared to zero. In the first cycle in
which the channel runs again, the FIFO takes an all-zero record, with
channel field 0, which reaches the port before any stripe.

A turn-off a cycle earlier leaves ``record_push`` low, and one a cycle
later lets the record in, so only a turn-off placed to the sample cycle
shows the fault, and no earlier run aimed at that cycle. On the copy
without the clear all 12 sign-off runs of the earlier testbench pass.

Run
---

turn_off (``doc/verification.rst``, section Clear, history port,
marker and turn-off runs) runs all four channels alike on the pattern
of history_bound, arms them at neighbouring samples so that the stamps
give the last sample accepted before a turn-off, and closes in on the
first record until one trial has dropped it and one a sample later has
kept it, then takes the sample before and the two after. After every
turn-off no record may reach the port before the
channels run again and take samples. The bus run makes it after rearm,
and ``make port-tests`` runs it on both parts at 3 and 8 correlators.

A first version swept the CTRL write over eleven fixed samples. On the
RTL it failed its own check that the boundary was reached:

.. code-block:: text

   turn_off: 31 trials, first record on every channel at sample 42, last accepted sample known in 9 trials, record dropped up to sample 32 and kept from 34, 0 records too late
   BENCH FAIL turn_off: turn_off: no trial turned the channels off at the edge that completes the first record (dropped up to sample 32, kept from 34)

The turn-off comes 8 to 12 samples after the write is issued, as the
phase of the two clocks falls, so a fixed sweep rarely lands on the
sample wanted. The run now aims at the sample just past the latest
known drop and shifts its aim after a trial whose last sample lies
outside the stamps' range.

The second version stopped at the first adjacent pair. A copy of the
RTL that keeps a record completed at the turn-off edge and drops one
completed an edge before it passed, with the pair found at samples 34
and 35. The run now also takes the sample before the pair and the one
after it, and that copy fails its order check.

Results
-------

Poppy on the RTL at the rated 7.843 ns unless a row says otherwise.
The copy without the clear is ``rtl/`` of commit 04f1937 with line 433
of ``svo_tracker.sv`` emptied.

.. list-table::
   :header-rows: 1

   * - sources and testbench
     - result
   * - copy without the clear, testbench before turn_off (256x32 part,
       3 correlators, its 12 sign-off runs, the workload at 7.142 ns)
     - 12 of 12 pass
   * - copy without the clear, first version of turn_off (both parts,
       3 correlators)
     - fails: all-zero records after a turn-off, then 4 records on
       channel 0 and none on channels 1 to 3 in a trial that dropped
       the record (channels that differ)
   * - copy without the clear, turn_off (both parts, 3 and 8 correlators)
     - 4 of 4 fail: at 3 correlators four all-zero records after trial
       11 of 17; at 8 correlators 12 all-zero records in 10 trials, the
       first after trial 0
   * - copy without the clear, bus run with turn_off (256x32, 7.142 ns)
     - fails: four all-zero records after trial 2
   * - RTL, turn_off (both parts, 3 and 8 correlators)
     - 4 of 4 pass: dropped up to sample 33, kept from 34, samples 32 to
       35 each with a trial; 17 trials at 3 correlators, 10 at 8
   * - release 2.1's sources (commit a72f073), turn_off
     - 4 of 4 pass, as on the RTL
   * - RTL, ``make port-tests``
     - 16 of 16 pass
   * - copy that loads STAMP_CAPTURE with SAMPLE_COUNT + 1
     - fails: STAMP_CAPTURE of channel 0 reads 33, armed at 32
   * - copy that pushes no record
     - fails: no record on every channel within 4000 samples
   * - copy that keeps a record completed at the turn-off edge and
       drops one completed an edge before it
     - fails: kept with sample 33 the last accepted and dropped with
       sample 34 (14 trials)
   * - copy in which channel 1 alone also drops a record completed an
       edge before the turn-off
     - fails: 1 record on channel 0 and 0 on channel 1
   * - testbench limited to 6 and to 13 trials, RTL
     - fails: no adjacent pair (dropped up to 32, kept from 34); sample
       35 without a trial

.. code-block:: text

   256x32-c3-turn_off.log: turn_off: 17 trials, first record on every channel by sample 42, last accepted sample known in 11, record dropped up to sample 33 and kept from 34, 4 records too late
   256x32-c3-turn_off.log: BENCH FAIL turn_off: turn_off: trial 12, target sample 35, CTRL written at sample 25: record 0000000000000000 with channel field 0 reached the port after the turn-off and before the first sample of the next run

Release run
-----------

The release run of commit 115e80a from a clean checkout ended SIGNOFF
PASS with the release bars and every project check passed
(``runs/release-2.2.rst``). Its gate-level runs of the bus run, on the
synthesized and the routed netlist from all four start states, each
found the boundary between samples 33 and 34 in 15 trials; under the
synchronizer delay models the bus run took 5 to 20 trials.

Not checked
-----------

The copies that load a wrong stamp, push no record, keep and drop out
of order or drop on one channel alone were run on the 256x32 part at 3
correlators only.
