Chert-SVO verification
======================

The design is checked against a reference model of the behaviour that
:doc:`interface` specifies. The model computes every channel bit for bit
and, where the specification gives the timing, cycle for cycle. A
generator builds servo traffic for the correlator count of the build,
runs the model over it and writes one folder of case files for each
testbench run. The testbench drives the traffic into ``chert_svo`` and
compares records, stamps, counters and history contents with these
files.

Reference model
---------------

``model/svo_model.py`` holds one channel and the record port.
``simulate_channel`` takes the configuration of a channel and its sample
data and valid flag for every cycle, counted from the first cycle in
which the channel runs. It returns the stripes, the 256 history entries,
HIST_PTR, SAT_COUNT, the reference count, the records with the cycle of
the sample that decided each reference stripe, and the map from every
accepted sample to the interpolated sample that it first contributes
to. The stamps of a latency marker follow from that map and from the
phase update edges. ``record_port`` runs the four channel FIFOs, the
round robin and the output register for a given ``rec_ready`` pattern.
Both also give the REC_LOST flag of a channel, which every counted loss
sets, also with REC_DROPS at 255, and the model holds the revision that
ID reads (``REVISION``, 0x02).

The tracker follows the specification after a missed reference stripe.
When a burst spans ``96 * WIN_LEN`` or more, the step and the phase
correction are left alone and no phase update edge is made, but the
record is still made with its period error. The model does not cover
resets, the crossings or the channel states. The testbench checks
those against the specification itself, and its reset runs compare a
replay with a first pass of their own. After every fabric reset that
they make, RUNNING and CLEARING must read 0 within 30 fabric cycles of
the release. CTRL returns behind about 45 other registers, several
hundred fabric cycles later, so only channels that the sample domain
turned off while it saw the reset meet the bound.

The model departs from the specification, or settles what it leaves
open, in three places.

- A phase update that falls in a cycle without a sample can take T to
  65536 or more (a negative C). The model keeps the low 16 bits and
  makes no strobe. The generator places such updates only where T stays
  under 65536, so no run depends on the choice.
- A record enters its FIFO 26, 40 or 72 cycles after the deciding
  sample by the specification. The model takes 60 cycles in every
  case. Records per channel, their order and REC_DROPS depend on it
  only when references come closer than the build time or when records
  meet in the FIFOs of a controller that is not ready, and the runs are
  built so that neither changes the result.
- The model drops the record of a reference that comes within 60
  cycles of the last record and counts it in REC_DROPS, where the
  specification's rule is the previous record entering more than 22
  cycles after the reference's deciding sample. The generator refuses a
  run in which a reference comes within 120 cycles of the last record,
  so no case depends on either rule.

``python3 -m model.selfcheck`` checks the peak search (run rule,
plateau centre, threshold), the parabolic offset, the trellis with and
without BIAS, the register packing, the DC removal and the strobe
count. It then runs the following at 3, 6 and 8 correlators:

- full-scale sync traffic, in which the accumulators must saturate,
  every plateau must take its centre without a division, no single peak
  may have a zero denominator, the references must be saturated and
  found in every burst, and the positions must hold;
- servo traffic with data in the layout of that size, through every
  check that the generator makes on a run;
- sync traffic with one reference stripe left out and LEAK 0, in which
  exactly one record spans two windows, keeps the step of the record
  before it and makes no phase update.

A last check feeds references closer than the record build time
(WIN_LEN 16) and requires every reference to give either a record or a
count in REC_DROPS, and REC_LOST to be set. A record port that is never
ready must count REC_DROPS of its channel up to 255 and set REC_LOST,
and a port that is always ready must do neither. The ID word and the
REC_LOST bits of STATUS are checked in both revisions.

Servo traffic
-------------

A frame is 128 chips long, 544 input samples at nominal tape speed (a
chip is 4.25 input samples and 4 interpolated samples). A stripe is 31
chips of one sequence, and its correlation peak comes at the stripe
end. Every frame starts with a reference stripe (sync A, ending at chip
31) and carries a cross stripe (sync B) that ends D chips later. The
lateral position expected in a record is D / 128 * 65536. Data stripes
are on azimuth A and carry the bits of the rate-1/2 (7,5) code from
state 0, two slots per bit.

The generator picks the layout from the correlator count
(``--correlators``, 3 by default, as built). Counts of 6 to 8 use the
six-correlator layout and 3 to 5 the three-correlator layout, with every
correlator past the layout turned off.

Six correlators
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - correlator
     - role
     - TEMPLATE
   * - 0
     - sync A
     - 0x54B6764C
   * - 1
     - one A
     - 0x741617DA
   * - 2
     - zero A
     - 0x65349FBF
   * - 3
     - sync B
     - 0x63D23EF4
   * - 4
     - one B
     - 0x4C7ED94A
   * - 5
     - zero B
     - 0x73C2A3C7

.. list-table::
   :header-rows: 1

   * - stripe
     - sequence
     - end in the frame (chips)
   * - reference
     - sync A
     - 31
   * - cross
     - sync B
     - 31 + D, with D of 16, 21, 26 or 31
   * - data 0 to 3
     - one A for a coded 1, zero A for a coded 0
     - 94, 103, 132.25, 152.75

Each frame carries two data bits, so each record holds nb = 2. The six
sequences and the stripe ends were chosen together for a low sum of
aperiodic cross-correlation magnitudes, since the azimuth metric adds
the magnitudes of all correlators of an azimuth. Correlators 4 and 5
carry no stripe of their own and add only to the azimuth B profile.

Three correlators
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - correlator
     - role
     - TEMPLATE
   * - 0
     - sync A
     - 0x61191036
   * - 1
     - sync B
     - 0x30D9F3CF
   * - 2
     - one A
     - 0x40DAF846

.. list-table::
   :header-rows: 1

   * - stripe
     - sequence
     - end in the frame (chips)
   * - reference
     - sync A
     - 31
   * - cross
     - sync B
     - 31 + D, with D of 50, 58, 66 or 74
   * - data 0 and 1
     - one A for a coded 1, nothing for a coded 0
     - 49, 141

Each frame carries one data bit, sent in both slots (c1 = c2 = u_0 from
state 0), so each record holds nb = 1. A coded 0 leaves its slot empty.

With on-off keying an empty slot has no energy of its own, and a slot
that stays empty for a few frames fades out of the accumulated profile
(to 0.75^k of its value after k empty frames with LEAK 2). The slot is
then no longer found, every later data metric of the burst moves up one
place and the burst decodes wrong. Raising LEAK only slows the fade, and
the period error and acquisition get slower with it. The layout
therefore gives every slot a fixed share of the reference. The one
sequence begins with the last 13 chips of sync A and ends with its first
13, with 5 chips of its own between them. Slot 0 ends 18 chips after the
reference, where the one correlator sees the reference tail on its
first 13 taps, and slot 1 ends 18 chips before the next reference, where
it sees the head of that reference on its last 13 taps. An empty slot
thus still gives 13/31 of a matched correlation in every frame, and it
stays a local maximum of the profile at a steady height. A sent 1 adds
a full correlation on top. Where a data stripe overlaps a reference its
chips equal the reference chips, so the overlap adds to the reference
peak without moving it.

The cross stripe is placed between the slots. With D from 47 to 82 it
overlaps no azimuth A stripe, and no azimuth A peak sees it within its
31 chips of taps. The four values used lie inside that range. The
remaining free chips, sync A and sync B were chosen for the lowest
sidelobes of both azimuth profiles over that range of D.

Signal
~~~~~~

Chips have raised-cosine edges half a chip wide. The tape position
advances by speed / 4.25 chips per valid sample, with a sinusoidal speed
change (wobble) over 9 to 12 frames. Gaussian noise of 3 LSB and an
offset of 5 LSB are added, and samples are rounded and limited to
-128..127. Stripes have a chip amplitude of 20 LSB. A cycle with
``smp_valid`` low delays the sample stream, so the tape is never lost
between samples. Every run ends with 256 idle lines, so that records,
history writes and stamps of the last samples are complete when the
testbench reads them.

Configuration
-------------

NOM_STEP is 4 * 65536 * v / 4.25 rounded, where v is the commanded tape
speed, and the tape runs up to 0.1% away from it. WIN_LEN is 512,
MIN_STEP 0x8000 and DC_SHIFT 8. Unless a run says otherwise, SCALE is 1,
LEAK 2, KP 0x20 and KI 0x40, which are the reset values of LEAK and the
loop gains.

PEAK_THRESH and SYNC_THRESH are set for each channel from the model,
much as software would calibrate them on the drive. A first pass with
detection off and a second pass with those thresholds each give the
lowest stripe peak of the settled profile and the highest other local
maximum, and the lowest sync metric of reference and cross stripes and
the highest one of a data stripe. Each threshold is the geometric mean
of the two values, and the threshold written is the geometric mean of
both passes. The margin is the ratio of the two values in a pass with
the final thresholds, and it must be at least 1.05. Azimuth A sums two
correlators and azimuth B one in the three-correlator layout, and the
single PEAK_THRESH has to clear the sidelobes of both. The margin
covers both, since the wanted and unwanted values of both azimuths
enter it.

Some channels then have SYNC_THRESH moved to the edge of the gap
between the two classes, either onto the lowest sync metric of any
stripe or to one above the highest metric of a stripe that is not a
sync stripe. Every stripe keeps its class, so the records stay the
same, and the comparison is exercised at equality. The generator
re-runs the model with the moved threshold and fails if any stripe or
record changes.

In the three-correlator layout BIAS is calibrated in the same pass. It
is put halfway between the lowest data metric of a sent 1 and the
highest one of a sent 0, and the ratio of these two must also be at
least 1.05. Because an empty slot keeps 13/31 of a matched correlation,
BIAS comes to about 0.7 of the metric of a sent 1 rather than half of
it (0x332 to 0x4D0 at SCALE 1, 0x7C0 and 0x800 at SCALE 0). The six-correlator layout uses
BIAS 0 apart from the offsets of the gaps run.

Runs
----

Every run has its own folder in ``tests/cases``. The reset, crossing and
bus runs of the testbench use the workload files. D below is the cross
offset of the layout, listed as D0 to D3 in the order of the layout
tables.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - what it covers
   * - workload
     - four channels at nominal speed, tapes 0.01% to 0.03% off, D0 to
       D3, 24 frames, SYNC_THRESH of channel 3 on its lowest sync
       metric, ``smp_clk`` at 7.142 ns (``+period_ns``), where the other
       runs keep the default of 7.843 ns
     - sustained traffic, records per burst, both latencies on a marker
       at the sample that decides a reference stripe (own strobe), a
       cross stripe exactly at SYNC_THRESH
   * - speeds
     - commanded speeds 1.06, 0.90, 0.95 and 1.03 with the tape 0.1% off
       each, SCALE 0 on channels 0 and 3
     - the fastest and a slow tape, loop pull-in, markers on a sample
       without a strobe on channels 1 and 2 (latencies 11 and 23), a
       step under 0xF000 in the records of channel 2
   * - fullscale
     - full-scale chips (127) of the sync stripes only, every correlator
       on a sync template, SCALE and LEAK set for an accumulated peak of
       one to two times full scale (LEAK = SCALE + 1 with six
       correlators, SCALE + 3 with three)
     - saturated sums and plateau peaks, SAT_COUNT, the saturated record
       bit, zero denominators skipped
   * - window
     - servo traffic with WIN_LEN 2, 3, 4 and 5, SYNC_THRESH 0xFFFF,
       channel 3 saturating (LEAK 7), inverted templates on channels 0
       and 2
     - updates of an offset still in the pipeline, through the history
       contents, HIST_PTR and SAT_COUNT, and the accumulator stamp,
       every template bit at both values in the correlator adders
   * - backpressure
     - channel 2 alone, 16 frames, ``rec_ready`` low during traffic
     - the output register keeps the first record, the FIFO the newest
       four, REC_DROPS is the rest
   * - acquire
     - channels enabled at the lines of ``enable.hex`` and fed from 1024
       lines later, at a random phase of the frame, SYNC_THRESH of
       channel 1 one above its highest data metric
     - start in mid-burst, clear and acquisition of each channel alone
   * - gaps
     - servo traffic with 2% of cycles invalid, two phase updates per
       channel in a cycle without a sample, BIAS moved by +200 and -200,
       SYNC_THRESH of channel 1 one above its highest data metric
     - SAMPLE_COUNT and stamps across gaps, the phase update without a
       sample, BIAS in the trellis
   * - missed
     - sync stripes only, LEAK 0, the reference stripes of two frames
       left out in each channel
     - bursts of two windows, in which step and phase are left alone and
       the record is still made

The references of a burst and its data bits are not checked in the
first frames, while the accumulated profile rises through PEAK_THRESH.
The generator fails unless the model, in every channel:

- finds a reference stripe in every frame from the first found one to
  the last one in the traffic, within 10 frames of the first whole
  frame, except in the frames that the run leaves out;
- decodes the sent bits of every burst from the eighth frame after the
  first reference on (the fourth in backpressure), in runs that carry
  data, and reports the number decoded for each run;
- gives a valid position within 128 of the expected one, a period error
  within 48 (96 in fullscale, where plateau centres come in half
  samples) and a step within 40 of the tape speed (80 in fullscale);
- skips the loop update on exactly the bursts over a left-out
  reference, with the step of the record before;
- gives latencies of 10 and 22 cycles on an own-strobe marker and 11
  and 23 on a marker without a strobe, where no gap falls in between;
- drops no record with a ready controller, and has no reference within
  120 cycles of the last record.

The bar for decoding is every settled burst, for both layouts. The
three-correlator layout meets it with one bit per burst, which is the
price of the single data correlator (see Limits).

Directed checks
---------------

Six checks of the testbench need no case folder. The first one in the
resets run uses only sample resets and STATUS reads. The others drive
traffic of their own after the case traffic, into channels that are all
programmed alike, with SCALE 0, LEAK 3, PEAK_THRESH 16, SYNC_THRESH 64,
WIN_LEN 512 (16 where a check says so), NOM_STEP 0xFFFF and no loop
gain. Correlators 0 and 1 are sync A and correlator 2 is
sync B, all on the template 0x2AAAAAAA, and any further correlator is
off. The samples
repeat with period 8, and the second half of the period is the first
one negated. Their shape is chosen for the interpolator at mu 7, so that
the chip sums seen by the alternating template rise and fall in
magnitude in turn. Every second interpolated sample is then a peak on
both azimuths. Every stripe is a sync stripe, each window gives two
reference stripes, and the history port takes a stripe write in every
cycle. Each channel takes the next value of its own sequence, so a line
without a sample leaves the pattern intact. A strong pattern (peak
value 126) saturates the accumulators after about 6,400 samples, and a
weak one (peak value 24) never does. The reference model gives the same
on this traffic.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - rule checked
   * - resets
     - Eight sample resets are each released just after a sample clock
       edge that is chosen so that a fabric edge falls between the next
       two sample edges. Six STATUS reads follow back to back. Every
       read that ends two fabric edges after an edge before the second
       sample edge must show SAMPLE_RESET.
     - the two-stage reset synchronizer, then two fabric flip-flops to
       SAMPLE_RESET
   * - resets
     - In the first fabric cycle after the sample reset in traffic, a
       COUNTS read and a THRESH write. After both resets in traffic, a
       CTRL read and four sample-domain reads back to back from the
       first cycle. Then 32 trials of both resets at the minimum length,
       the sample release 0 to 31 eighths of a fabric cycle after the
       fabric release, with the first sample-domain read after a random
       gap of 0 to 3 cycles.
     - a write and a fabric-register read are served at once; a
       sample-domain read ends with ERROR or returns the reset value of
       its own register, never another read's answer
   * - bus
     - One channel at a time runs the weak pattern. A read of the high
       word of a history entry of the next channel is followed at once
       by one of an entry of this channel eight entries behind HIST_PTR,
       which no stripe can reach before the stream pauses. The stream
       drops one sample at a line that is swept over 40 positions, which
       frees one port cycle near the second request. That read must
       return what the entry holds once the port is idle.
     - stripe writes win the history port and a bus read waits for them,
       and a read of one channel does not reach another
   * - fullscale
     - All channels run the strong pattern. After two saturated records
       in a row a channel is switched to the weak pattern, 64 lines
       after the second one. Its reference came at most about 70 cycles
       before that record was delivered, and the next one is at least
       256 samples later, so the switch falls inside the next burst. The
       record of that burst must be saturated.
     - the saturated bit covers every update of its burst, whatever
       follows the reference stripe
   * - backpressure
     - One channel at a time runs the weak pattern with ``rec_ready``
       held low until REC_DROPS reaches 2. The port is then released,
       the channel runs on until it has delivered two more records, and
       every channel is turned off. Last, each channel is enabled alone
       in turn.
     - a record discarded from a full FIFO sets REC_LOST of its own
       channel, every record made is delivered or counted, and the flag
       holds while the channel runs on and while it is off and falls
       when it starts clearing
   * - window
     - As in backpressure, at WIN_LEN 16 with ``rec_ready`` held at 1,
       so that no record can be discarded. Channel 0 then runs until
       REC_DROPS has stood at 255 for 16 more references.
     - a reference that makes no record sets REC_LOST, and every
       reference after the first gives a record or a count; the flag
       reads 1 with REC_DROPS at 255
   * - resets
     - Every channel runs the weak pattern at WIN_LEN 16 until all four
       flags are set. A sample reset is then asserted at 1/8, 3/8, 5/8
       or 7/8 of a fabric cycle after a fabric edge, under six STATUS
       reads back to back, and the channels clear and run again without
       traffic. Last, a fabric reset with every flag set, with five
       STATUS reads back to back from the first cycle after the release.
     - the sample reset clears every flag, no flag returns without a
       loss, the fabric reset clears only the synchronizers, and both
       crossing times (below)

Record-loss flags
~~~~~~~~~~~~~~~~~

Every STATUS read checks REC_LOST against two masks that the testbench
keeps: the channels that can have lost a record, which is word 27 of
``meta.hex`` during case traffic and the channel under test in a
directed check, and the channels whose flag is known to be set. A flag
outside the first or missing from the second fails the read. Every run
compares REC_LOST with word 27 after its case traffic.

A flag changes at a sample clock edge and reaches STATUS through two
fabric flip-flops, and a read shows what the master takes at the end of
its data phase. The interface bounds the crossing by address phases: a
read addressed at the fourth fabric edge after the change or later
shows the new value, which allows for a crossing wire of up to one
fabric period and a first stage that misses its edge. The testbench
holds the design to the tighter time that it has in simulation, where
the crossing's wire has no delay. A read that ends at or before the
second fabric edge after the change must show the old value, and a read
that ends at the third edge or later must show the new one. This is checked exactly where the change
has a known time at the ports, the assertion of the sample reset and
the release of the fabric reset. The edge that sets a flag on a loss is
not seen at the ports. There the testbench polls COUNTS and STATUS in
turn and requires the flag in every read that ends three fabric cycles
or more after the first COUNTS read that shows the loss, and no flag in
a read that ends before a COUNTS read that still shows none. This bound
is looser by the return of the COUNTS read through the crossing. Under
the synchronizer models (``+sync_jitter``) a change may come one fabric
edge later, and the reads at that edge are not checked.

When a channel starts clearing, its flag and its CLEARING bit pass
synchronizers of their own. The flag must keep its value up to the read
before the first one that shows CLEARING and read 0 from the read after
it.

Mutants that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks above answer two survivors of the sign-off mutant draw: the
scan bypass select of ``svo_reset_sync`` inverted, and the saturated
flag of a record taken from the last stripe before the record is
complete. A third, a read request of the crossing that reaches channel 2
from a read of any channel, is answered by the comparison of channels 2
and 3 in the history_bound run (see Clear, history port and marker
runs). The read behind stripe writes in the bus run answered it before
and no longer sees it, because the forced read ends the extra read of
channel 2 before the real one is issued. Three other survivors change
nothing that the specification fixes at the ports or in the registers.

- ``owed`` in ``svo_cdc_read`` kept through a fabric reset. The flag
  decides whether an answer of a channel is taken, and it differs only
  for a read that the reset left behind and that is answered after the
  reset ends. That answer loads the held data, which the next read
  replaces before the fabric side takes it, and sets the acknowledge
  toggle to the value that the reset gave it, so the fabric side sees
  nothing.
- ``slot_right`` of ``svo_peak`` without a reset. A slot is written when
  its stripe is found and read only for that stripe, so its reset value
  never reaches an output.
- The data-phase address of ``svo_ahb`` loaded in cycles without a
  transfer. The address reaches a register write only in the data phase
  of the write that loaded it, and register read data only in the data
  phase of the read that loaded it. Otherwise it changes only HRDATA in
  the data phase of an IDLE or BUSY transfer or of a transfer to
  another slave, which AHB-Lite leaves undefined.

The whole-design draw of release 2.1 catches 29 of 30 and 19 of 20. Its
survivors are the first and third above, ``owed`` kept through a fabric
reset and the data-phase address loaded without a transfer.

The sign-off mutant draw of revision 2 is the one of revision 1 (28 of
30, 19 of 20, the same three survivors), and so is the whole-design draw
of the 256x32 part of release 2.0, and puts no mutant into the
record-loss flags, the new synchronizers or the new STATUS and ID bits;
a second draw with another seed did not reach them either. Four
deliberate faults of that logic stand in, each a patch that the
revision's sign-off configuration of commit 7c8cd0d builds into the
revision's sources as a ``[[fault]]`` and that must make the bench
fail:

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
   * - the flag is not cleared when the channel starts clearing
     - backpressure, window
   * - the flag is cleared while the channel is off
     - backpressure, window, resets
   * - one synchronizer stage instead of two
     - resets
   * - REVISION reads 0x01
     - every run

A fault of the same kind comes with the record-loss flags: a loss with
REC_DROPS at 255 that does not set REC_LOST. The flag and REC_DROPS are
cleared at the same edges, and the loss that takes REC_DROPS from 0 sets
the flag, so the flag is already set whenever REC_DROPS stands at 255.
The window run checks only that it reads 1 there.

Clear, history port, marker and turn-off runs
---------------------------------------------

The runs clear_stop, history_bound, rearm and turn_off take no case
folder and make all their traffic themselves. They check four rules of
the interface that the case runs cannot reach: a disable during the
clear, the wait-state bound of a history read while stripes are written
in every cycle, a new LAT_ARM while the marked sample is still in the
pipeline, and a turn-off at the edge that completes a record. The
testbench top has a parameter ``CORRELATORS`` (default 3), which it
passes to the design only in a build with the macro
``PASS_CORRELATORS``, because sign-off runs the same testbench on
netlists that have no parameter. ``make port-tests`` runs the four on
both parts at 3 and 8 correlators at the rated sample clock of 7.843 ns
and keeps one log for each run in ``build/port_tests``.
``PORT_TESTS_RTL`` names a folder that holds another ``rtl/``, and
``PORT_TESTS_DIR`` the folder of the logs. Sign-off takes at most 12
runs of a testbench, so the design descriptions list no run of their
own for the four, and the bus run makes all four after its own
checks, at 3 correlators.

clear_stop programs every channel as in the directed checks and fills
the history of one channel at a time with the weak pattern until
HIST_PTR has gone round twice. The channel is then turned off and its
256 entries are read back. Six trials on each channel write CTRL with
the channel's ENABLE bit set and CTRL = 0 from 3 to 14 fabric cycles
later (5 to 24 sample cycles), in one sequence of 16 transfers back to
back in which the other 14 read STATUS. A seventh trial writes
CTRL = 0 150 to 270 sample cycles after the enable and polls STATUS in
between. CLEARING must read 1 in every trial and RUNNING
never. Once STATUS shows the channel neither clearing nor running, the
next history read must end OKAY within 15 wait states, and so must
every later one. In the long trials a history read placed between two
STATUS reads that both show CLEARING must end with ERROR. The clear
lasts at most from the end of the enable's write to the end of the
STATUS read that shows the channel off, and at least from the first
STATUS read that shows CLEARING to the disable's write. Counted in
sample cycles, with a margin of four, the entries below the lower bound
must read 0 and those from the upper bound on must keep their words.
COUNTS must read 0 and STAMP_CAPTURE all ones.

history_bound feeds every channel with the settings below and one
sample in every cycle, repeating -9, 64, 44, -18, -43, -78, 94, -88,
51, -14, 13, -90, 75, 73, -22, 37. With WIN_LEN 2 and no thresholds,
both azimuths then decide a stripe on every second interpolated sample,
and the history port is written in every cycle. Every correlator past
the third is off, so 8 correlators load the port in the same way.

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - SETUP, THRESH, WINDOW
     - 0x0000_0845, 0, 2
   * - STEP, LOOP
     - 0x8000_FFFF, 0x0000_4020
   * - TEMPLATE_0 to TEMPLATE_2
     - 0x6F75_1D2E, 0x5520_C7A3, 0x575E_402D
   * - ROLE_0 to ROLE_2
     - sync A, sync B, one A

Once HIST_PTR of every channel advances by one in each sample cycle, 40
rounds each read COUNTS, one word of an entry 16 to 63 entries behind
HIST_PTR and COUNTS again, after random gaps of idle cycles, with the
channel and the word changing from round to round. The history read
must end OKAY within 15 wait states. HIST_PTR must have advanced
between the two COUNTS reads by at least the number of sample cycles
between their ends less six, which shows that the port was loaded
during the read. The stream then pauses for 64 cycles, and the word
must equal what the entry reads with the port idle. At the rated clocks
these reads end after 13 or 14 wait states, against 9 or 10 with the
port idle. Channels 2 and 3 are then turned off and enabled again in one
CTRL write, so that they start on the same edge, and both take the first
4096 samples of the pattern while channels 0 and 1 keep running. This is
done twice, first with 16 history reads of channels 0 and 1 under load
and then with none. Because a history read uses only the port of its
own channel, HIST_PTR and all 256 entries of channels 2 and 3 must read
the same in both channels and in both passes once the stream stops. The
pass without reads is needed because a request that reached both
channels would displace the same stripes in each.

rearm runs in two parts. The first runs every channel with the
directed settings and NOM_STEP 0xF0F1, so that some samples have no
strobe, on one noise sample in every cycle. The testbench counts the
samples of each channel from the first cycle after the channel runs,
which gives SAMPLE_COUNT. Sixteen single arms a few samples ahead bound
the delay from the end of a LAT_ARM write to the first sample edge at
which the arm takes effect. Then 99 trials on the channels in turn
write LAT_ARM = N, 64 samples ahead, and LAT_ARM = N + g at the first
fabric edge after sample N - j is taken, for j from 0 to 10 and g from
1 to 9, and read the three stamps 100 samples after sample N + g. Each
trial also narrows the bounds of the delay. A trial in which the delay
places the second arm after sample N + 1 and which captured N + g had
the marker of N in the pipeline when the arm arrived. In the port runs
35 to 38 trials do, and the run fails if none does. The noise forms no
reference stripe, so STAMP_PHASE stays all ones in this part.

The second part feeds every channel the pattern and settings of
history_bound. Its reference stripes update the loop, so about half of
the marked samples load STAMP_PHASE, and the loop holds S near
MIN_STEP, so about half of the samples have no strobe. After 2,500
samples, 352 trials write LAT_ARM = N, 32 samples ahead, and
LAT_ARM = N + k + 12 after sample N + k is taken, 16 times for each k
from -11 to 10, and read the stamps 40 samples after the second arm's
sample. At the rated sample clock the second arm takes effect 10 or 11
samples after its write, so the marker of N is then anywhere from the
input register to the loop update. In the port runs every trial
captures its sample, and in the bus run at the sign-off period of
7.142 ns 279 of 352 do. A marker of N that went on would load STAMP_ACC
or STAMP_PHASE after that capture. The run fails if no trial loads
STAMP_PHASE.

Where STAMP_CAPTURE is not all ones it must read the second arm's
sample. Otherwise all three stamps must read all ones. In the first
part STAMP_ACC must then be 10 or 11 more than STAMP_CAPTURE and
STAMP_PHASE all ones or 22 or 23 more. In the second part a phase
correction sometimes leaves two samples in a row without a strobe, so
STAMP_ACC must be 10 to 12 more (12 is the bound of the accumulator
latency) and STAMP_PHASE all ones or 12 more than STAMP_ACC. Single
arms on that pattern read 10, 11 and 12 (5 of 2,000) for STAMP_ACC and
always 12 between the two stamps. Under the synchronizer delay models
(``make sync-jitter``) the crossing's delay changes by a cycle from
write to write, so the run there neither checks the delay's bounds
against each other nor requires a trial in flight; the stamp checks
stay.

A new arm clears the marker in 13 registers from the input register to
the tracker. Each clear was removed in turn from a copy of the RTL and
the rearm run made on both parts at 3 and 8 correlators. Eleven of them
make every one of the four runs fail, with 2 to 65 wrong trials.
Without the clear of the marker that waits in the input stage for the
next strobe, only the runs at 8 correlators fail (3 wrong trials of the
first part). Without the clear of the tracker's update marker every run
passes. That clear cannot change a stamp, because the update marker
lasts one cycle, the arm that it would need clears the pending flag of
STAMP_PHASE at the same edge, and a new capture can set the flag one
edge later at the earliest.

turn_off feeds every channel the pattern and settings of history_bound
with ``rec_ready`` held at 1. One CTRL write enables all four channels
and the next turns them all off, so they start running at one edge,
take the same samples and stop at one edge. Each trial arms channel c
at sample t - 1 + c, enables the channels, waits until STATUS shows
them running, feeds the pattern from its first value and writes
CTRL = 0 when a chosen sample is driven. The turn-off comes about ten
samples after that sample, at a point that the phase of the two clocks
moves by a few samples. STAMP_CAPTURE of the four channels then gives
the last sample that the channels accepted whenever it lies in t - 1
to t + 1. A first pass without a turn-off finds the sample by which
the first record of a run has reached the port on every channel.

The first record is kept by a turn-off after the edge that completes it
and dropped by one at that edge or earlier (interface, Channel states
and Window length change).
The trials therefore move t towards the boundary until one trial has
dropped the record with sample n the last accepted and another has
kept it with sample n + 1. The first of the two turned the channels
off at the very edge that completes the record. Further trials then
aim at n - 1, n + 2 and any of n to n + 1 still without a trial, so
that a record kept and dropped out of order next to the boundary
shows. The run fails when the first record does not reach the port on
every channel within 4,000 samples, when STAMP_CAPTURE reads neither
its armed sample nor all ones, when the four channels differ in the
number of records of a trial, when a record is kept with an earlier or
equal last sample than one that is dropped, and when within 40 trials
no pair is found or one of n - 1 to n + 2 has no trial. In every
trial, from 16 cycles after STATUS shows the channels off until 16
cycles after it shows them running again, and before any sample is
fed, no record may reach the port, because queued records leave the
FIFO at once with a ready port and the first reference stripe after a
clear makes no record (interface, Records).

On both parts n is 33. At 3 correlators the first record has reached
the port on every channel by sample 42 and the run takes 17 trials, at
8 correlators by sample 45 in 10 trials.

Without the tracker's clear of ``record_push`` (a copy of the RTL with
that one statement removed), a record completed at the edge at which
the channels turn off keeps its push request through the off state and
the clear, and an all-zero record, with channel field 0, enters the
FIFO of each channel in the first cycle in which the channels run
again. No other run reaches that edge: with turn_off left out of the
bus run, all 12 sign-off runs pass on that copy (256x32 part, 3
correlators). turn_off fails on it on both parts at 3 and 8 correlators: after every trial
that turns the channels off with sample 33 the last accepted, four
all-zero records reach the port before any sample is fed (once at 3
correlators, after trial 11, and three times at 8, first after trial
0).

Each check of the run was seen to fail on a bad input, on the 256x32
part at 3 correlators where not stated otherwise:

.. list-table::
   :header-rows: 1

   * - bad input
     - check that failed
   * - the copy without the tracker's clear, both parts at 3 and 8
       correlators
     - records after a turn-off
   * - a copy in which channel 1 alone also drops a record completed
       an edge before the turn-off
     - channels that differ (1 record on channel 0, none on channel 1)
   * - a copy that loads STAMP_CAPTURE with SAMPLE_COUNT + 1
     - STAMP_CAPTURE reads neither its armed sample nor all ones
   * - a copy that pushes no record into any FIFO
     - no record within 4,000 samples
   * - a copy that keeps a record completed at the turn-off edge and
       drops one completed an edge before it
     - kept with sample 33 the last accepted and dropped with sample 34
   * - the testbench with 6 trials at most, on the RTL
     - no adjacent pair (dropped up to sample 32, kept from 34)
   * - the testbench with 13 trials at most, on the RTL
     - sample 35 has no trial

Testbench changes of revision 2
-------------------------------

Revision 2 changes two expectations of the testbench, the REVISION
field of ID and the STATUS bits that must read 0, and adds the checks of
REC_LOST. Every other check is as in revision 1. The changes are listed
in the order of the source.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``REVISION`` parameter, 0x02
     - ID bits 15:8 read 0x02 in revision 2
   * - ``load_case`` requires ``meta.hex`` words up to 28, and word 28
       equal to ``REVISION``
     - word 27 gives REC_LOST after traffic, and a case of another
       revision must not pass
   * - ``lost_allowed`` and ``lost_held``, checked in ``read_status``
     - REC_LOST may read 1 only after a loss, and a set flag holds
   * - ``read_status`` requires 0 in bits 31:14, where it required 0
       in bits 31:10
     - bits 13:10 are REC_LOST
   * - ``run_traffic`` sets ``lost_allowed`` from word 27
     - the case traffic of backpressure loses records of channel 2
   * - ``check_lost_flags``, called from ``check_results``
     - REC_LOST after the case traffic of every run
   * - ``check_after_reset``, ``back_to_back`` and
       ``history_hold_checks`` expect ``REVISION`` in ID, where they
       expected 0x01
     - the revision change of ID
   * - ``run_resets`` ends with ``reset_flag_checks``
     - the flags through both resets and the crossing times
   * - the tasks from ``LOSS_WINDOW`` to ``reset_flag_checks``
     - the directed checks of REC_LOST (Directed checks)
   * - ``run_case`` adds ``fifo_loss_checks`` to backpressure and
       ``build_loss_checks`` to window
     - both kinds of loss on every channel, and REC_DROPS at 255

The 256x32 derivative
---------------------

Both parts share the RTL and the testbench, and differ only in
the accumulator bank module and its SRAM wrapper that their design
descriptions name (``design.json`` for the 512x16 part,
``design_256x32.json`` for the 256x32 part). The testbench passes every
run that they list on each part's sources, and CI runs it on both. Sign-off of the
256x32 part (``signoff/chert_svo_256x32.toml``) runs the testbench on
its RTL and netlists, its coverage and a mutant draw over the whole
design, as for release 1.3.

A whole-design draw can miss a small unit, so a second configuration,
``signoff/chert_svo_256x32_acc.toml``, keeps every module that the
derivative leaves unchanged (``[[mutants.keep]]``). Its draw falls on
``svo_frame_acc``, ``svo_acc_banks`` and ``svo_sram_2p256x32``, and on
``svo_channel`` and the top, which hold them and which the command does
not let the configuration keep. With the locked testbench alone it
caught 20 of 30 mutants and 19 of 20 in control logic. Its survivors
were single bits of the sync and symbol metrics carried through the
accumulator, a bit of the forwarded sum, and bits of the channel's read
data and record, so a testbench of the project's own was added for
them.

``tests/acc_tb.sv`` instantiates the top as the locked testbench does
and runs six case folders that ``tests/gen_acc_cases.py`` writes from
the reference model:

.. list-table::
   :header-rows: 1

   * - run
     - traffic and settings
     - what it shows
   * - ``acc_short_first``, ``acc_short_second``
     - WIN_LEN 2, 3 and 4 on every channel, with and without gaps in
       ``smp_valid``, over several SCALE and LEAK values, one channel
       saturating
     - reads that meet writes in flight on both banks, every bit of the
       logged sums at both values, through the history contents
   * - ``acc_servo_first``
     - the data correlator on azimuth B, SYNC_THRESH on the lowest
       reference's sync metric, BIAS on one burst's decision
     - the sync and symbol metrics through the accumulator, bit by bit
   * - ``acc_servo_second``
     - SYNC_THRESH one above a data stripe whose class decides its
       record, BIAS on the falling edge of a decision
     - the same for the low bits
   * - ``acc_window_change``
     - servo traffic on every channel, channel 1 turned off, given
       WIN_LEN 510 in place of 512 and enabled again in mid-traffic
     - the window length change of the interface, below
   * - ``acc_pull_in``
     - servo traffic on every channel with the tape 0.4% off NOM_STEP,
       slow on channels 0 and 2 and fast on 1 and 3, and a marker
       between two references
     - the phase correction C at both limits, and STAMP_PHASE of a
       marker that decides no reference (see Clock gating of release
       2.1)

Each run checks every record, every stamp and COUNTS of every channel
twice in rotating order, and all 256 history entries.
``make acc-bench`` runs the six on the RTL with the simulator. All six
count as an extra testbench in the accumulator configuration and in the
gating configuration below, and not at a release. With the first four
the accumulator draw caught 25 of 30 and 19 of 20. The survivors, with
the reason that no check of what the specification fixes at the ports
can show them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_symbol_b[11]`` inverted and ``u_a[15]`` stuck at 1 on the
       hold path of their registers, ``update_valid`` stuck at 1 as the
       enable of ``u_symbol_b``
     - the ``u_*`` registers are read only while ``u_valid`` is 1, and
       ``u_valid`` is 1 only after ``update_valid`` loaded them at the
       same edge
   * - ``record_push_data[60]`` stuck at 0 in channel 0
     - bit 60 is the low bit of the record's channel field, always 0 in
       channel 0
   * - ``in_marker`` of channel 0 never reset
     - it is loaded from ``mark`` at every edge, and ``mark`` stays 0
       after a reset until the marker is armed again
   * - the STAMP_CAPTURE case of channel 1's local read data stuck at 1
     - the case is the first of a chain of multiplexers, in which the
       mutant puts STAMP_CAPTURE where the default arm puts 0, for read
       selects 4 to 7. Of these the slave sends only 4, a history read,
       which the channel answers from the history macro unless it is
       clearing. A low-word history read of channel 1 while it clears
       then shows STAMP_CAPTURE, which is all ones during the clear,
       instead of 0 on ``ahb_hrdata`` in its wait states and ERROR
       response, and in the wait states of the next fetch. AHB-Lite gives HRDATA no meaning in these cycles, and the
       interface fixes none.

The last row rests on the mutated netlist of the draw and on two runs.
The draw's run of the mutant was repeated from its command file in a
build of its own, and all five runs above pass with the mutant on. A
probe testbench, which is not kept, read channel 1's history during its
clear in that build. Without the mutant the ERROR response of the
low-word read carries 0, and with it 0xFFFFFFFF, while every read that
ends OKAY returns the same data in both.

A window length change is tested in ``acc_window_change`` by the
sequence of the interface (Chert-SVO interface and behaviour, section
Window length change), on channel 1 while channels 0, 2 and 3 run on.
Channel 1 runs with WIN_LEN 512 and gets no samples from line 5600. At
line 5856 the testbench turns it off, waits until STATUS shows it off,
writes WIN_LEN 510, enables it again and waits until it runs. It must
read CLEARING on the way and run again before its samples resume at line
6880 (on the RTL the testbench sees it run at line 6425). The model
needs no change for this, since a channel that turns off keeps nothing
of its run but its queued records. The generator runs it once over the
traffic before the change and once, as a channel that starts with
WIN_LEN 510, over the traffic from line 6880. Channel 1 delivers the 8
records of the first run and then the 7 of the second, whose period
errors fall from 100 to about 10 while the loop takes the step from
61581 to 61424. Its history, COUNTS and stamps are those of the second
run. Given the records of WIN_LEN 512 after the change, the run fails at
channel 1's record 8. A WIN_LEN change of a running channel without the
sequence is not tested, since its result is not defined.

Sign-off's power check takes the probability of each condition of the
macro's power tables from its pins as if they were independent. A read
enables ``A_MEN`` and ``A_REN`` from one net, so a read that the
workload makes a quarter of the time is counted with a probability of
one sixteenth. The accumulator accesses of the workload come to about
12.1 mW in release 1.3 and 8.3 mW in the derivative by the typical
Liberty tables and the enables' duty, against 3.3 mW and 1.41 mW in
sign-off's figures (plan, section The 256x32 derivative, and
``runs/layout-2.0.rst``). This is an
open weakness of the power figures of both parts, and the power goal is
judged on sign-off's figure.

Clock gating of release 2.1
---------------------------

The clock enables of release 2.1 (plan, section Power recovery) have a
mutant draw of their own, ``signoff/chert_svo_256x32_gating.toml``. It
keeps every module that the release leaves unchanged, so its mutants
fall on ``svo_peak``, ``svo_cdc_config``, ``svo_tracker``,
``svo_trellis`` and ``svo_frame_acc``, and on the channel and the top.
It runs the locked testbench, four of its runs again with the gate
checks, and the accumulator testbench. Before ``acc_pull_in`` was added
the draw caught 27 of 30 and 19 of 20, with these survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports and registers
     - answer
   * - ``out_marker[0]`` of channel 1's peak search stuck at 1
     - every azimuth A stripe carries the marker, so STAMP_PHASE is
       loaded at the first loop update after the marked sample, also
       when that sample decides no reference
     - ``acc_pull_in`` fails with ``channel 1 register 0x20 reads
       000016e5, expected ffffffff``
   * - the STAMP_CAPTURE case of channel 1's local read data stuck at 1
     - the mutant of the accumulator draw above
     - no port shows it (above)
   * - ``phase_product[23:11] != 13'd0`` stuck at 0 in channel 2's
       tracker
     - a product e * KP above 2047 is not limited, and C takes its low
       12 bits times 16 in place of 0x7FFF
     - ``acc_pull_in`` fails with ``channel 2 record 1 is
       2000f010008a0000, expected 2000f03200680000``
   * - ``job_decided`` stuck at 0 in ``job_free`` of channel 0's
       tracker
     - the record job counts as busy in the one cycle in which it is
       finished, so a reference whose update falls in that cycle is
       counted in REC_DROPS and starts no record
     - no check of what the specification fixes can show it (below)

``acc_pull_in`` runs servo traffic for 18 frames with NOM_STEP at the
nominal speed, while the tapes of channels 0 and 2 run 0.4% slow and
those of channels 1 and 3 0.4% fast. The open-loop profile of such a
tape has no peak margin, so the generator calibrates the thresholds with
NOM_STEP at the tape speed and then runs the model from the nominal
step. The first two period errors come to 57 to 104 on the slow tapes
and -96 to -133 on the fast ones, so e * KP at KP 0x20 lies outside
-2048 to 2047 in one or two updates of every channel, and C is limited
to 0x7FFF or 0x8000. The generator fails unless every channel has such
an update, and it applies the checks of every servo run (a reference in
every frame, decoding, and position, period error and step after
settling). Each channel's marker is armed at a sample whose first
interpolated sample comes 64, 104, 144 or 184 interpolated samples after
the one that decides the reference of its seventh record, and at least
328 before the next reference, so no reference stripe carries it.
STAMP_ACC must then read STAMP_CAPTURE + 10, and STAMP_PHASE all ones.

In the mutated design of the last row the stuck bit enters only
``job_free`` (``rtl/svo_tracker.sv``, line 320). The record push and the
record data (lines 432 and 433) and the return to ``JOB_IDLE`` (line
404) read ``job_decided`` itself, so every record is made with the same
content in the same cycle. ``job_free`` differs only while the job is in
``JOB_FINISH`` with ``job_decided`` set, which lasts one cycle and comes
4, 18 or 50 cycles after the update of the reference that started the
job (no valid position, 16 or 48 quotient steps). An update in that
cycle starts a record on the RTL (lines 358 and 410), and with the
mutant it sets ``record_lost`` (line 438) instead. The interface gives
the record build time only as up to about 60 cycles, and lets a
reference that comes while the previous record is still being built make
no record, so both outcomes meet it. References of a channel are about
WIN_LEN / 2 cycles apart or more, so only a WIN_LEN of about 100 or less
can put one in that cycle, and the window run's check that every
reference gives a record or a count in REC_DROPS holds for both. The
model takes the build time as 60 cycles (Reference model), and no case
can depend on the exact cycle.

The draw's runs of the three open survivors, repeated from their command
files, pass. The accumulator testbench was then built again on the
draw's mutated design in a folder of its own and run with each mutant
on. The two mutants answered by ``acc_pull_in`` fail it at the lines in
the table and pass the other five runs, and the mutant of ``job_free``
passes all six. With no mutant on, all six pass in that build and in
``make acc-bench``. The whole draw was then run again with
``acc_pull_in`` (``signoff run signoff/chert_svo_256x32_gating.toml
--only design,mutants``): it caught 29 of 30 and 19 of 20, with three
and three mutants replaced as proved equivalent, and the STAMP_CAPTURE
case and the ``job_free`` mutant above as its survivors. By the locked
testbench alone, which binds at a release, it catches 25 of 30 and
18 of 20.

Case files
----------

All files are hexadecimal and are read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``writes.hex``
     - 48-bit words {addr[15:0], data[31:0]}, the register writes before
       traffic in order, ending with ``ffffffffffff``. The last write is
       CTRL with the channels of the run, except in acquire.
   * - ``samples.hex``
     - 36-bit words {valid[3:0], data[31:0]}, one for each ``smp_clk``
       cycle of traffic. Line 0 is driven in the first cycle after every
       enabled channel reads RUNNING, and invalid lines carry data 0.
   * - ``records0.hex`` to ``records3.hex``
     - the records that each channel delivers, in order, as 64-bit words.
       An empty channel has the single word 0.
   * - ``history0.hex`` to ``history3.hex``
     - the 256 history entries of each channel after the traffic, zero
       for a channel that is not enabled
   * - ``meta.hex``
     - 32-bit words, listed below
   * - ``enable.hex``
     - acquire only: for each channel the traffic line at which its
       ENABLE bit is set, or ``ffffffff``
   * - ``change.hex``
     - ``acc_window_change`` only: the channel, the traffic line at
       which the window length change starts, the line from which the
       channel has samples again, and the WIN_LEN that the change writes

.. list-table:: meta.hex
   :header-rows: 1

   * - word
     - content
   * - 0
     - traffic lines
   * - 1 to 4
     - records expected from channels 0 to 3
   * - 5 to 8
     - LAT_ARM sample number for channels 0 to 3, ``ffffffff`` for none
   * - 9 to 12
     - STAMP_ACC - STAMP_CAPTURE, ``ffffffff`` for no stamp
   * - 13 to 16
     - STAMP_PHASE - STAMP_CAPTURE, ``ffffffff`` for no stamp
   * - 17 to 20
     - COUNTS of channels 0 to 3 after traffic
   * - 21
     - bursts per channel: the lowest number of bursts between the first
       and the last reference stripe of a channel that sends records
   * - 26
     - run flags: bit 0 holds ``rec_ready`` low during traffic, bit 1
       enables the channels at the lines of ``enable.hex``, bit 2
       changes a window length as ``change.hex`` gives (accumulator
       testbench only)
   * - 27
     - REC_LOST of channels 0 to 3 after traffic, STATUS bits 13:10
       shifted to bits 3:0
   * - 28
     - REVISION of the design that the run is written for
   * - 22 to 25, 29 to 31
     - 0

The testbench writes LAT_ARM after the list and before traffic. Note
that the crossing sends CTRL after every other register, so a channel
enabled by the last write starts clearing only when its whole
configuration has arrived. In acquire the channels are fed only from
1024 lines after their enable, which leaves room for the configuration
crossing and the clear, so the first sample of each channel is known.
With flag bit 0 the testbench releases ``rec_ready`` after the traffic.
The records expected are then the first record and the newest four, and
REC_DROPS is the number of records less five. Words 27 and 28 are
ignored by the testbench of revision 1, which passes on the cases of
revision 2.

Model results
-------------

Results of the model on the committed runs at 3 correlators, worst
channel of each run. The margins are those of the peak threshold, the
sync threshold and BIAS.

.. list-table::
   :header-rows: 1

   * - run
     - records per channel
     - acquisition (frames)
     - bursts decoded
     - position error
     - step error
     - latencies (cycles)
     - margins
   * - workload
     - 22 to 23
     - 0 to 1
     - 57 of 57
     - 14
     - 18
     - 10, 22
     - 1.34, 2.38, 2.87
   * - speeds
     - 22 to 26
     - 1 to 2
     - 65 of 65
     - 18
     - 26
     - 10, 22 and 11, 23
     - 1.12, 2.44, 2.96
   * - fullscale
     - 14 to 17
     - 4 to 7
     - no data
     - 64
     - 36
     - 10, 22
     - 1.16
   * - backpressure
     - 14, 5 delivered
     - 1
     - 10 of 10
     - 9
     - 15
     - none armed
     - 1.30, 2.57, 3.00
   * - acquire
     - 17 to 22
     - 0 to 1
     - 46 of 46
     - 7
     - 18
     - none armed
     - 1.25, 2.53, 2.93
   * - gaps
     - 22
     - 0 to 1
     - 56 of 56
     - 12
     - 19
     - 10, 22 and 11, 23 and 10, 21
     - 1.17, 2.51, 2.89
   * - missed
     - 19 to 20
     - -1 to 0
     - no data
     - 18
     - 18
     - 10, 22
     - 1.97

Position errors are in units of 1/65536 of a frame (128 is one
interpolated sample), and step errors are in step units (61 is 0.1%).
An acquisition of 0 frames means that the first reference came in the
first whole frame, and -1 that it came in the part frame at the start of
the traffic (LEAK 0 in missed). In the window run the channels log 127 to 599
stripes, make no record, and channel 3 counts SAT_COUNT to 255 with 72
plateau peaks. An inverted template gives the same magnitude of r, so
channels 0 and 2 log exactly what they would with the layout templates.
In fullscale SAT_COUNT reaches 40 to 117. In missed every
channel has two bursts of two windows.

All runs also pass the generator at 4, 6 and 8 correlators. At 6 they
decode 39, 52, 8, 31 and 40 bursts in workload, speeds, backpressure,
acquire and gaps, with peak margins from 1.08 to 1.37.

Limits
------

At 3 correlators each burst carries one data bit. Four on-off slots
would carry two, but they can have no share of the reference, and empty
slots then fade below PEAK_THRESH after a few zeros in a row, which
loses the slot and the burst's bits. The share of the reference takes
13 chips from each end of the one sequence, so it serves exactly two
slots.

The peak margin stays between 1.1 and 1.4 at 3 correlators, and between
1.08 and 1.4 at 6, because the azimuth metric adds the magnitudes of
every correlator of an azimuth. At 3 the lowest margins come with
SCALE 0 (speeds, 1.12), full-scale chips (1.16) and gaps in the sample
stream (1.17). The cross offsets D are limited to the range in which
the cross stripe overlaps no azimuth A stripe. With D under 47 the
cross stripe lies across the reference or slot 0, and in the model the
margin falls to about 1.1 at D of 21 and 40 and below 1 at D of 31.

The model and the generator check only what the specification fixes.
Reset, crossing and channel-state behaviour is left to the testbench
runs resets, crossings and bus, and to the runs that the bus run makes.

Regenerating
------------

``python3 tests/gen_cases.py`` rewrites every run folder from fixed
seeds in about 15 seconds for 3 correlators and exits with status 1 if
a run fails its checks. ``--correlators N`` (3 to 8) writes the runs for
another build and ``--out`` writes the folders elsewhere.
