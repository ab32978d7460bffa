Chert-SVO interface and behaviour
=================================

Chert-SVO takes four streams of 8-bit servo read samples on the sample
clock, finds the spread-spectrum stripes of each servo burst by
correlation, and delivers one 64-bit position and data record per burst
and channel. Software configures it and reads its logs over an AHB-Lite
slave on the fabric clock. This document gives everything that is seen
at the ports and in the registers. The reference model implements it
bit for bit, and the testbench checks the design against it.

Numbers are two's complement where signed. ``x >>> k`` is an arithmetic
shift (floor division by 2^k), ``sat16u(v)`` limits v to 0..65535,
``sat16s(v)`` to -32768..32767 and ``sat9s(v)`` to -256..255.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``smp_clk``
     - in
     - 1
     -
     - sample clock, 127.5 MHz, or up to 140 MHz in the faster grade
   * - ``smp_rst_n``
     - in
     - 1
     -
     - sample domain reset, active low, asynchronous
   * - ``smp_data``
     - in
     - 32
     - smp_clk
     - channel c takes ``smp_data[8c+7:8c]``
   * - ``smp_valid``
     - in
     - 4
     - smp_clk
     - channel c takes ``smp_valid[c]``
   * - ``rec_data``
     - out
     - 64
     - smp_clk
     - record
   * - ``rec_valid``
     - out
     - 1
     - smp_clk
     - record valid
   * - ``rec_ready``
     - in
     - 1
     - smp_clk
     - servo controller takes the record
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 75 MHz, asynchronous to smp_clk
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - fabric reset, active low, asserted asynchronously and released
       synchronously to fab_clk
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fab_clk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and scan mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 while ``scan_mode`` is 0

The top-level parameter ``CORRELATORS`` (3 to 8, default 3) sets the
number of correlators in each channel. It is read back in the ID
register, with the revision of the design.

Samples
-------

A sample is accepted when ``smp_valid[c]`` is 1 at a rising edge of
``smp_clk`` and channel c is running (enabled, out of reset and not
clearing, see Channel states). Samples of a channel that is not running
are ignored. There is no backpressure. Samples are signed 8-bit values.

Each channel counts its accepted samples in a 32-bit counter
``SAMPLE_COUNT``, which is 0 when the channel starts running. The first
accepted sample has number 0. The latency stamps below are values of
this counter.

Channel datapath
----------------

The functions below are given per accepted sample (index i) or per
interpolated sample (index n). They are exact: the reference model
computes them bit for bit. All state is zero when a channel starts
running, except where stated.

DC removal
~~~~~~~~~~

The mean ``M`` is a signed 16-bit value in units of 1/256 of an LSB.
For each accepted sample x:

.. code-block:: text

   y = sat9s(x - (M >>> 8))
   M = M + (((x << 8) - M) >>> DC_SHIFT)

where y uses M before its update. The update is computed in 18 bits and
M wraps to 16 bits (with DC_SHIFT at least 1 it never exceeds them).

Interpolator
~~~~~~~~~~~~

The interpolator keeps the last four values of y (``y0`` newest, then
``y1``, ``y2``, ``y3``), a 16-bit phase ``P`` and a 16-bit step ``S``.
S starts at NOM_STEP and P at 0. For each accepted sample, after y0 to
y3 have taken the new y:

.. code-block:: text

   T = P + S - C          (C = pending phase correction, else 0)
   T = min(max(T, 0), 131071)
   strobe = (T >= 65536)
   P = T mod 65536
   mu = P >> 13           (3 bits)

When ``strobe`` is 1 the sample produces one interpolated sample:

.. code-block:: text

   z = sat9s((h0[mu]*y0 + h1[mu]*y1 + h2[mu]*y2 + h3[mu]*y3) >>> 6)

.. list-table:: Interpolator coefficients (cubic Lagrange at a delay of 1 + mu/8, times 64)
   :header-rows: 1

   * - mu
     - h0
     - h1
     - h2
     - h3
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -2
     - 59
     - 8
     - -1
   * - 2
     - -4
     - 52
     - 18
     - -2
   * - 3
     - -4
     - 44
     - 27
     - -3
   * - 4
     - -4
     - 36
     - 36
     - -4
   * - 5
     - -3
     - 27
     - 44
     - -4
   * - 6
     - -2
     - 18
     - 52
     - -4
   * - 7
     - -1
     - 8
     - 59
     - -2

At the nominal step of 61681 (4/4.25 of 65536) a chip of 4.25 input
samples gives 4 interpolated samples. A step of 65535 follows a tape
6.25% fast. A slower tape lowers the step, and every tape speed is
followed by skipping interpolated samples only.

A timing-loop update (see Tracker) loads a new step and a phase
correction C. The update of a reference stripe is made at its phase
update edge, which comes 22 cycles after the edge that accepted the
sample whose strobe produced u[e+1] of that stripe. At that edge the
phase register takes T with C in it, for the sample accepted one cycle
earlier. If no sample was accepted then, the phase register still takes
T, with S counted as 0 and no strobe. The new step is used from the
next accepted sample on.

Chip sums and delay line
~~~~~~~~~~~~~~~~~~~~~~~~

For each interpolated sample n the chip sum is

.. code-block:: text

   q[n] = z[n] + z[n-1] + z[n-2] + z[n-3]        (11 bits, signed)

and the delay line holds q[n] to q[n-120]. Tap j (j = 0 to 30) is
``q[n-4j]``. Values before the channel started running are 0.

Correlators
~~~~~~~~~~~

Correlator k (k = 0 to CORRELATORS-1) has a 31-bit template ``TEMPLATE_k``
and a role ``ROLE_k`` (off, sync, one, zero) on an azimuth ``AZ_k`` (A or
B). For each interpolated sample n:

.. code-block:: text

   r_k[n] = sum over j of (TEMPLATE_k[j] ? -q[n-4j] : q[n-4j])    (16 bits, signed)

Bit 0 of a template belongs to the newest chip and bit 30 to the oldest
one. A PN sequence of chips p_0 (first in time) to p_30, each +1 or -1,
is matched by ``TEMPLATE_k[30-i] = 1`` where p_i is -1.

Azimuth metrics
~~~~~~~~~~~~~~~

With ``a_k = |r_k[n]|`` and sums taken over the correlators of the
named azimuth and role:

.. code-block:: text

   mA    = sat16u((sum of a_k, azimuth A, role not off) >> SCALE)
   mB    = sat16u((sum of a_k, azimuth B, role not off) >> SCALE)
   syncA = sat16u((sum of a_k, azimuth A, role sync) >> SCALE)
   syncB = sat16u((sum of a_k, azimuth B, role sync) >> SCALE)
   dA    = sat16s(((sum of a_k, A, one) - (sum of a_k, A, zero)) >>> SCALE)
   dB    = sat16s(((sum of a_k, B, one) - (sum of a_k, B, zero)) >>> SCALE)

Frame accumulators and burst window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window offset ``w[n]`` starts at 0 and counts interpolated samples:
``w[n+1] = w[n] + 1``, or 0 when ``w[n] + 1 >= WIN_LEN``. Each azimuth
has a profile of 512 unsigned 16-bit sums ``accA`` and ``accB``, all 0
when the channel starts running. For each interpolated sample n, with
``k = w[n]``:

.. code-block:: text

   uA[n] = sat16u(accA[k] - (accA[k] >> LEAK) + mA[n]);   accA[k] = uA[n]
   uB[n] = sat16u(accB[k] - (accB[k] >> LEAK) + mB[n]);   accB[k] = uB[n]

Updates are sequential: every update reads the result of all earlier
ones, also when WIN_LEN is so short that an offset comes round again
while its last update is still in the pipeline. An update saturates
when the sum before limiting exceeds 65535 on either azimuth. Each
saturating update increments ``SAT_COUNT`` (8 bits, stops at 255) and
marks the current burst as saturated.

Peak search
~~~~~~~~~~~

Each azimuth is searched alone, over its sequence of updated values u[n]
in the order in which they are produced (the offset plays no part, and
u[-1] is taken as 0). A candidate run starts at r when
``u[r] > u[r-1]``. It extends over each following value equal to u[r].
It ends at e, the last value equal to u[r]:

- if ``u[e+1] < u[r]`` and ``u[r] >= PEAK_THRESH``, a stripe is found;
- if ``u[e+1] > u[r]``, a new candidate starts at e+1.

A run of length 1 (r = e) with left neighbour ``a = u[r-1]``, peak
``c = u[r]`` and right neighbour ``b = u[r+1]`` gets a parabolic offset

.. code-block:: text

   num  = b - a
   den  = 2 * (2c - a - b)              (never 0, since c > a and c > b)
   frac = sign(num) * floor(|num| * 64 / den)      (-31 to 31, since |num| < den / 2)

and a longer run (a saturated plateau, for example) takes its centre,
``frac = 32 * (e - r)``. The stripe's arrival time is
``t = (64 * r + frac) mod 2^32`` in units of 1/64 interpolated sample,
where r counts interpolated samples from 0 since the channel started
running. The stripe also carries the symbol metrics of its azimuth at
r (``syncA[r]`` and ``dA[r]``, or ``syncB[r]`` and ``dB[r]``), which are
never accumulated. A stripe is a sync stripe when its sync metric is
at least ``SYNC_THRESH``, and a data stripe otherwise. When both
azimuths find a stripe on the same interpolated sample, the azimuth A
stripe is taken first wherever order matters.

Every stripe is logged in the burst history, except those that a bus
read displaces (see Bus transfers).

Burst history
~~~~~~~~~~~~~

Each channel logs its stripes in 256 entries of 64 bits, written in
turn from entry 0 after the clear. ``HIST_PTR`` is the next entry to be
written, and wraps from 255 to 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - peak value u[r]
   * - 31:16
     - left neighbour u[r-1]
   * - 47:32
     - right neighbour u[e+1]
   * - 62:48
     - arrival time t[14:0]
   * - 63
     - azimuth (0 A, 1 B)

Tracker
~~~~~~~

A burst runs from one reference stripe to the next. A reference stripe
is a sync stripe on azimuth A that comes at least ``32 * WIN_LEN`` after
the previous reference stripe (modulo 2^32), or the first one since the
channel started running. A sync stripe on azimuth A that comes earlier
is ignored by the tracker. The cross stripe of a burst is its first
sync stripe on azimuth B. The data stripes of a burst are its first 16
data stripes, in order.

At each reference stripe at time ``tr`` that follows an earlier one at
``tp``:

.. code-block:: text

   same  = (tr - tp) mod 2^32
   e     = sat16s(same - 64 * WIN_LEN)            period error
   S     = min(max(S - ((e * KI) >>> 6), MIN_STEP), 65535)
   C     = sat16s((e * KP) << 4)                  phase correction
   cross = (tc - tp) mod 2^32                     tc of the burst's cross stripe
   valid = cross stripe seen and same < 2^20
   position = valid ? floor(cross * 65536 / same) : 0      (16 bits)

KI and KP are unsigned 8-bit gains. When cross is not below same, the
position is the low 16 bits of the quotient. When ``same`` is
``96 * WIN_LEN`` or more (a reference stripe was missed), S and C are
left alone and no phase update is made. The record is still made, with
e as computed.
This keeps one missed stripe from throwing the step to a limit. The
first reference stripe after
the channel starts running updates nothing and makes no record. The
step and phase correction are loaded into the interpolator at the
reference stripe's phase update edge (see Interpolator). Each update
starts from the S of the previous update, also before the interpolator
has loaded it.

Trellis detector
~~~~~~~~~~~~~~~~

The data stripes of a burst carry the bits u_0, u_1, ... of a rate-1/2
convolutional code with generators 7 and 5 (octal), two stripes per
bit, started in state 0. The state is ``s = 2*u_(k-1) + u_(k-2)``. From
state ``s = 2a + b`` the bit u leads to state ``2u + a`` and sends
``c1 = u xor a xor b`` on the first stripe and ``c2 = u xor b`` on the
second.

With ``nb = min(8, floor(data stripes / 2))`` and the metrics d of
stripes 2k and 2k+1, each less BIAS, as m0 and m1 (17 bits, signed),
the detector runs nb steps of

.. code-block:: text

   bm = (c1 ? m0 : -m0) + (c2 ? m1 : -m1)
   PM'[s'] = max over the two predecessors of PM[s] + bm

starting from ``PM = [0, -2^20, -2^20, -2^20]``. Path metrics are 24-bit
signed and never overflow. Of the predecessors of ``s' = 2u + a``,
``2a + 0`` wins a tie over ``2a + 1``. At the end the best state is the
largest PM, the lowest state on a tie, and the traceback gives u_0 to
u_(nb-1).

BIAS lets a channel decide data with a single data correlator. With a
one and a zero correlator on the data azimuth BIAS is 0. With only a one
correlator (the usual roles at CORRELATORS = 3 are sync A, sync B and
one A) a coded 0 is sent as an empty stripe slot, and BIAS is set
between the symbol metrics of an empty slot and of a sent 1.

Records
~~~~~~~

Each reference stripe after the first makes one record of the burst
that it ends.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - position
   * - 31:16
     - period error e
   * - 47:32
     - step S after the update
   * - 55:48
     - data bits, bit k = u_k, 0 above nb
   * - 59:56
     - nb
   * - 61:60
     - channel
   * - 62
     - position valid
   * - 63
     - saturated (an accumulator update saturated during the burst)

Stripes are ordered by the interpolated sample that decides them
(u[e+1]), azimuth A first on the same sample. The burst that a record
describes holds the stripes after the previous reference stripe, up to
and not including this one, and its saturated bit covers the updates of
the interpolated samples after the one that decided the previous
reference stripe, up to and including the one that decided this one.

Each channel queues its records in order in a FIFO of four. The record
port takes one record per cycle at most from the four FIFOs, round
robin: after channel c it grants the first non-empty FIFO among c+1,
c+2, c+3, c (modulo 4). The granted record is loaded into the output
register when the register is empty or is being taken in the same
cycle. ``rec_valid`` stays 1 and ``rec_data`` stays unchanged until the
record is taken (``rec_valid`` and ``rec_ready`` both 1 at a clock edge).

When a channel completes a record while its FIFO holds four and none
leaves it in that cycle, the oldest queued record is discarded, the new
one is queued and ``REC_DROPS`` (8 bits, stops at 255) is incremented.
The record in the output register is never discarded. With a
controller that is always ready no record is ever lost, since bursts
are hundreds of cycles apart.

The record of a reference stripe enters the FIFO of its channel 26
cycles after the edge that accepted the stripe's deciding sample (the
sample whose strobe produced u[e+1]) when the position is not valid, 40
cycles when cross is below same, and 72 cycles otherwise. A reference
stripe makes no record when the record before it enters the FIFO more
than 22 cycles after the edge that accepted the stripe's own deciding
sample. Such a stripe updates the loop as usual, and REC_DROPS counts
it. With WIN_LEN of 128 or more this needs a reference stripe before it
on a plateau of 31 values or more, since references are at least
32 * WIN_LEN apart and a plateau is decided at its end but timed at its
centre. After a sample reset the round robin starts at channel 0.

Channel states
--------------

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - behaviour
   * - off
     - reset, or the ENABLE bit becomes 0 (delivered, or cleared by a
       fabric reset), which also ends a clear at once
     - samples ignored, channel state held; after a clear that ended
       early, the profile and history words from 0 up to the last one
       written read 0, and the others keep their earlier contents,
       undefined if never written since power-up
   * - clearing
     - from off, when an ENABLE bit of 1 is delivered or the sample domain
       leaves reset with it set
     - writes 0 to all 512 words of both accumulators and all 256 history
       entries, each in address order from 0, one word per cycle; samples
       ignored; CLEARING reads 1. The first edge that can accept a sample
       comes 517 cycles after the edge that writes the ENABLE bit into its
       shadow register (see Crossings).
   * - running
     - the clear ends
     - samples accepted, stripes logged, records made

Records already queued stay queued when a channel turns off. Stripes
still in the pipeline when a channel turns off are dropped. While a channel is off its counters, stamps and HIST_PTR keep their
values and its history can be read. A LAT_ARM write acts in every
state. The
counters SAMPLE_COUNT, SAT_COUNT, REC_DROPS and the
reference count, HIST_PTR and the stamps start from 0 (the stamps from
all ones) when the channel starts clearing.

Window length change
~~~~~~~~~~~~~~~~~~~~

WIN_LEN of a running channel is changed by turning the channel off and
on again:

1. Write CTRL with the channel's ENABLE bit cleared and the other bits
   unchanged.
2. Read STATUS until the channel's RUNNING and CLEARING bits both read 0.
   CTRL must not be written again before this, because a CTRL write that
   has not yet been sent is replaced by the next one, and the channel
   would then never turn off.
3. Write WINDOW, and any other register of the channel that is to change
   with it.
4. Write CTRL with the ENABLE bit set. CTRL is sent after every other
   register (see Crossings), so the channel starts clearing with the new
   WIN_LEN.
5. Read STATUS until RUNNING reads 1 and CLEARING 0. The channel runs
   again when its clear ends.

The channel ignores its samples from the arrival of the first CTRL
write until it runs again. As at any turn-off, the records that it has
queued stay queued and are delivered ahead of the new ones, while a
record still being built (see Records) and the stripes in the pipeline
are dropped without being counted.

After step 4 the channel starts as at its first enable. The clear
writes 0 to both profiles and to the history, the counters, HIST_PTR
and the stamps start again, REC_LOST is cleared and SAMPLE_COUNT
numbers the samples from 0. The timing loop starts again from
``S = NOM_STEP`` and ``P = 0``, so the step that it had reached is not
kept. The first reference stripe after the clear makes no record, so
the first new record describes the burst between the first two
reference stripes after the clear, and its period error is taken
against the new WIN_LEN.

A write of WINDOW while the channel is not off, as STATUS shows it in
step 2, has no defined result. The write can reach the sample domain
ahead of a CTRL write made before it, and it takes effect at a sample
clock edge that the crossing decides, while the profile still holds the
sums of the old offsets.

Registers
---------

Registers are 32 bits wide and are accessed as words. Reset values of
fabric registers apply after a fabric reset. Registers marked sample
domain take their reset values after a sample reset, and a fabric reset
alone leaves them unchanged. Bits not listed read 0 and ignore writes.

.. list-table:: Global registers
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x0000
     - ID
     - R
     - [31:16] 0x5356, [15:8] REVISION, [7:0] CORRELATORS
     - 0x5356rrxx
   * - 0x0004
     - CTRL
     - RW
     - [3:0] ENABLE, one bit per channel
     - 0
   * - 0x0008
     - STATUS
     - R
     - [3:0] CLEARING, [7:4] RUNNING, [8] SAMPLE_RESET, [9] CONFIG_BUSY,
       [13:10] REC_LOST
     - see text

REVISION is 0x01 in releases 1.0 to 1.2 and in the 1.3 base, and 0x02
in release 1.3, the first revision made in the metal layers, and in
releases 2.0 to 2.2 of the part on 256x32 accumulator banks. Revision
1 reads 0 in STATUS bits 13:10. Every other register and port behaves
alike in both revisions and in both parts, except where release 2.2
mends three faults of the releases before it, which ID does not tell
apart (:doc:`release`, Release 2.2).

SAMPLE_RESET is 1 while the sample domain is in reset, as seen through
its synchronizer. After a fabric reset it reads 1 until the synchronizer
has seen the sample domain out of reset, which takes at least two
cycles, and a sample-domain read in that time ends with ERROR. CLEARING and RUNNING are synchronized bit by bit, so a read at
the step from clearing to running may show both bits or neither. CONFIG_BUSY is 1 while register writes are still on
their way to the sample domain. CLEARING and RUNNING are synchronized
copies of the channel states.

REC_LOST bit c is a sticky record-loss flag of channel c. It is set in
the sample domain at every clock edge at which REC_DROPS of the channel
counts a loss (a completed record that pushes the oldest queued one out
of a full FIFO, or a reference stripe that comes while the previous
record is still being built), also when REC_DROPS stands at 255 and no
longer changes. The first reference stripe after the channel starts
running makes no record and is not a loss. The flag stays set until
the channel starts clearing, at the same edge at which REC_DROPS
returns to 0, or until the sample domain is reset. Turning the channel
off does not clear it. Losses are counted only while the channel runs,
so a loss and the start of clearing never meet at one edge, and a
record still being built when the channel leaves running is dropped
without being counted.

Each flag crosses into the fabric domain through its own two-stage
synchronizer, like CLEARING and RUNNING, so the four bits of one read
may come from different sample clock edges. Counted in rising edges of
``fab_clk`` after the sample clock edge that sets the flag, a STATUS
read whose address phase ends at the fourth edge or later returns the
flag as 1, so the read completes at most five fabric cycles (66.7 ns)
after the setting edge. The bound allows for a crossing path of up to
one fabric period and a first stage that misses the edge it meets.
Bits 13:10 of one read never show a value between two edges of the
second stage, since the read data is taken from the synchronizer's
output in the data phase.

A fabric reset clears the synchronizers but not the flags. A STATUS
read whose address phase ends at the first ``fab_clk`` edge after
``fab_rst_n`` is released reads bits 13:10 as 0, and a read addressed
at the second edge or later returns every flag that is set. A sample
reset clears the flags at once, and a read addressed at the fourth
edge after its assertion or later reads them as 0. A loss in the last
sample cycle before a sample reset asserts can make a flag that lasts
less than one sample cycle, which the fabric side may show for one
fabric cycle, together with SAMPLE_RESET, or not at all. A sample reset
clears REC_DROPS, REC_LOST and the record FIFOs, so losses before it
are not reported after it. SAMPLE_RESET is not sticky.

Channel c (0 to 3) has its registers at ``0x0100 * (c + 1)``:

.. list-table:: Channel registers
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x00
     - SETUP
     - RW
     - [2:0] SCALE, [6:4] LEAK, [11:8] DC_SHIFT
     - 0x0000_0822
   * - 0x04
     - THRESH
     - RW
     - [15:0] PEAK_THRESH, [31:16] SYNC_THRESH
     - 0x0200_0400
   * - 0x08
     - WINDOW
     - RW
     - [9:0] WIN_LEN, values under 2 act as 2 and over 512 as 512
     - 0x0000_0200
   * - 0x0C
     - STEP
     - RW
     - [15:0] NOM_STEP, [31:16] MIN_STEP
     - 0x8000_F0F1
   * - 0x10
     - LOOP
     - RW
     - [7:0] KP, [15:8] KI, [31:16] BIAS (signed)
     - 0x0000_4020
   * - 0x14
     - LAT_ARM
     - RW
     - [31:0] sample number to mark; a write arms the marker
     - 0
   * - 0x18
     - STAMP_CAPTURE
     - R, sample domain
     - [31:0]
     - all ones
   * - 0x1C
     - STAMP_ACC
     - R, sample domain
     - [31:0]
     - all ones
   * - 0x20
     - STAMP_PHASE
     - R, sample domain
     - [31:0]
     - all ones
   * - 0x24
     - COUNTS
     - R, sample domain
     - [7:0] REC_DROPS, [15:8] SAT_COUNT, [23:16] HIST_PTR, [31:24]
       reference stripes found, modulo 256
     - 0
   * - 0x40 + 4k
     - TEMPLATE_k
     - RW
     - [30:0] template of correlator k
     - 0
   * - 0x80 + 4k
     - ROLE_k
     - RW
     - [0] AZ (0 A, 1 B), [2:1] ROLE (0 off, 1 sync, 2 one, 3 zero)
     - 0

TEMPLATE_k and ROLE_k exist for k below CORRELATORS. Configuration
fields are read by the channel as they arrive, so software should change
them only while the channel is off.

The history of channel c lies at ``0x1000 + 0x800 * c``. Entry e has its
low word at ``+8e`` and its high word at ``+8e + 4``.

Bus transfers
-------------

The slave follows AHB-Lite. Only word transfers (``ahb_hsize`` = 2,
``ahb_haddr[1:0]`` = 0) are supported. A transfer is answered with a
two-cycle ERROR response when:

- its size or alignment is not a word;
- its address is not a register, a history word or a correlator
  register below CORRELATORS;
- it writes a read-only register or the history;
- it reads a sample-domain register while SAMPLE_RESET is 1 (the
  sample domain is in reset, or a fabric reset has ended less than two
  cycles before), or the sample domain enters reset before the read
  completes;
- it reads the history of a channel that is clearing, as decided in the
  sample domain when the request arrives. Other channels are not
  affected.

IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hprot`` and
``ahb_hburst`` are ignored, and a burst is served beat by beat.

Reads and writes of fabric registers (ID, CTRL, STATUS and the RW
registers) complete without wait states. Writes take effect in the
fabric register at once and reach the sample domain later (see
Crossings). A read of STAMP_*, COUNTS or the history inserts wait
states while a request crosses to the sample domain and back, typically
6 to 10 fabric cycles. Outside resets, every such read ends within 15
wait states at the rated clocks, one extra cycle of each synchronizer
included.

History reads keep 64-bit entries whole. A read of a low word fetches
the whole entry, returns its low word and holds its high word on the
fabric side. A read of the high word of the entry just fetched returns
the held word without a new fetch. A read of any other high word
fetches its entry. There is one held word for the whole slave. Any successful history
fetch sets it, and a fetch that ends with ERROR drops it. It is also
dropped by a fabric reset, a sample reset, or a successful write to the
register block of the channel that it came from.

The history port of a channel serves stripe writes and bus reads.
When stripes of both azimuths are found at once, the azimuth A stripe
is written first and the B stripe in the next cycle. A bus read takes
the port in the first cycle without a stripe write after its request
reaches the channel, and at the latest in the eighth cycle. Every
stripe found in that eighth cycle, and a B stripe waiting from the
seventh, is not logged, and HIST_PTR does not count it. Which stripes
a read displaces depends on when its request crosses. A read that
reaches a channel in the cycle in which it starts clearing is served
before the clear's first write. A read of the held high word is
answered on the fabric side with OKAY, whatever the state of its
channel.

Crossings
---------

Register writes reach the sample domain one at a time. Each write marks
its register, and a sender passes marked registers over a toggle
handshake into shadow registers of the sample domain. Each time the
sender is free it sends the marked register with the lowest address,
and CTRL only when no other register is marked. The sample domain
copies a message in the cycle in which its request toggle is seen,
which delivers it, and writes the shadow register one cycle later. A
fabric reset seen in that later cycle clears the ENABLE bits as in any
cycle, so a CTRL message written then sets none of them. Any other message, a LAT_ARM event included, is
written as without the reset.
After a reset of either domain every configuration register is
marked and sent again, so a channel enabled in CTRL starts
clearing only after its whole configuration has arrived. A write of
LAT_ARM is passed as an event: it arms the marker when it arrives, and
it is not sent again after a reset. An arm not yet delivered is dropped
by either reset, and two writes before delivery arm once, with the last
value.

Sample-domain reads use a request toggle and an acknowledge toggle. The
acknowledge toggle is synchronized through three flip-flops and the
sample domain's reset state through two, and a sample reset seen on the
fabric side ends the read with ERROR whatever the acknowledge shows.

Resets
------

Each reset lasts at least 16 cycles of the slower clock in use (213 ns
in functional use, 640 ns in scan shift), which clears every
synchronizer and handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``fab_rst_n`` alone
     - Registers return to their reset values. The channels turn off as
       soon as the sample domain sees the fabric reset through its
       synchronizer, and the configuration is then sent again. A read in flight is
       dropped, and the sample side clears its half of the handshakes.
       A transfer in the first cycle after the release is served. A
       sample-domain read ends with ERROR until SAMPLE_RESET reads 0,
       at least two cycles after the release.
   * - ``smp_rst_n`` alone
     - Channels turn off, record FIFOs and the output register empty, and
       ``rec_valid`` falls. The bus stays up and the registers keep their
       values. When the sample domain leaves reset the whole
       configuration is sent again, and each enabled channel clears and
       runs. Sample-domain reads end with ERROR while it is in reset.
   * - both
     - as both of the above

While ``fab_rst_n`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
OKAY. While the sample domain is in reset, ``rec_valid`` is 0.
``smp_rst_n`` is released into the sample domain through a two-stage
reset synchronizer, bypassed in scan mode.

Latency
-------

Writing LAT_ARM of a channel with a sample number N arms its marker.
A clear keeps the marker armed. When the channel accepts sample number
N, it loads STAMP_CAPTURE with N and the marker follows that sample's
contribution through the datapath. A sample contributes first to the
interpolated sample of its own strobe, or of the next strobe when it
has none.

.. list-table::
   :header-rows: 1

   * - stamp
     - loaded with SAMPLE_COUNT at the edge where
   * - STAMP_ACC
     - the first accumulator write that contains the marked contribution
       is made
   * - STAMP_PHASE
     - the interpolator phase register takes the update of the reference
       stripe whose right neighbour (u[e+1]) is the interpolated sample to
       which the marked sample first contributes. It is loaded only when
       that sample is u[e+1] of a reference stripe that updates the loop,
       and otherwise stays all ones.

SAMPLE_COUNT at an edge is the number that a sample accepted at that
edge takes. With one sample in every cycle the differences are cycles:

.. code-block:: text

   accumulator latency = STAMP_ACC - STAMP_CAPTURE     (bound 12, design 10)
   phase latency       = STAMP_PHASE - STAMP_CAPTURE   (bound 28, design 22)

The sample clock edge that accepts a sample is edge 0. The pipeline
makes the accumulator write at edge 10 and the phase update at edge 22
when the marked sample has its own strobe. A marked sample without one
contributes first to the interpolated sample of the next strobe, and
the two edges then count from the edge that accepts the sample of that
strobe. With one sample in every cycle this adds one cycle while S is
at least 32768 and no phase correction is pending, and more where a
correction or a smaller step leaves further samples without a strobe
(see Interpolator). A new write of LAT_ARM sets the three stamps to all
ones and arms the marker again. The arm acts at the edge after the one
that writes its message (see Crossings). A sample accepted at that edge
loads no stamp and carries no marker, and later samples are compared
with the new number. A marker of the earlier arm that is still in the
pipeline is dropped at that edge and loads no stamp.

Scan
----

In scan mode (``scan_mode`` 1) the reset synchronizer is bypassed and
every clock gate opens while ``scan_en`` is 1. Sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 hold sample-clock
registers and chain 15 fabric-clock registers. ``scan_out`` is 0 while
``scan_mode`` is 0.
