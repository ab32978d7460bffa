"""Bit-exact reference model of a Chert-SVO channel and of the record port.

The behaviour follows the interface specification (Chert-SVO interface and
behaviour, sections Channel datapath, Records and Latency).
"""

from dataclasses import dataclass, field

import numpy as np

COEFFICIENTS = (
    (0, 64, 0, 0),
    (-2, 59, 8, -1),
    (-4, 52, 18, -2),
    (-4, 44, 27, -3),
    (-4, 36, 36, -4),
    (-3, 27, 44, -4),
    (-2, 18, 52, -4),
    (-1, 8, 59, -2),
)

TAPS = 31
DELAY = 4 * TAPS
HISTORY_ENTRIES = 256
ACC_WORDS = 512
FIFO_DEPTH = 4
ACC_LATENCY = 10
PHASE_LATENCY = 22
RECORD_BUILD = 60
NO_STAMP = 0xFFFFFFFF

AZ_A, AZ_B = 0, 1
ROLE_OFF, ROLE_SYNC, ROLE_ONE, ROLE_ZERO = 0, 1, 2, 3

CTRL = 0x0004
SETUP, THRESH, WINDOW, STEP, LOOP = 0x00, 0x04, 0x08, 0x0C, 0x10
TEMPLATE, ROLE = 0x40, 0x80


# ID bits 15:8, 0x01 up to the 1.3 base, where STATUS bits 13:10 read 0
REVISION = 0x02
REC_LOST_SHIFT = 10


def id_word(correlators, revision=REVISION):
    return 0x5356 << 16 | (revision & 0xFF) << 8 | (correlators & 0xFF)


def status_lost(flags, revision=REVISION):
    """STATUS bits 13:10 from the REC_LOST flags of channels 0 to 3."""
    if revision < 2:
        return 0
    return sum(1 << (REC_LOST_SHIFT + channel) for channel, flag in enumerate(flags) if flag)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat9s(value):
    return clamp(value, -256, 255)


def sat16s(value):
    return clamp(value, -32768, 32767)


def sat16u(value):
    return clamp(value, 0, 65535)


def wrap16s(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def channel_base(channel):
    return 0x100 * (channel + 1)


def template_from_chips(chips):
    """Template matching a sequence of +1/-1 chips given first in time."""
    word = 0
    for index, chip in enumerate(chips):
        if chip < 0:
            word |= 1 << (TAPS - 1 - index)
    return word


@dataclass
class ChannelConfig:
    scale: int = 2
    leak: int = 2
    dc_shift: int = 8
    peak_thresh: int = 0x0400
    sync_thresh: int = 0x0200
    win_len: int = 512
    nom_step: int = 0xF0F1
    min_step: int = 0x8000
    kp: int = 0x20
    ki: int = 0x40
    bias: int = 0
    templates: list = field(default_factory=list)
    roles: list = field(default_factory=list)

    @property
    def window(self):
        return clamp(self.win_len, 2, 512)

    def registers(self, channel):
        """Register writes that program this configuration, in address order."""
        base = channel_base(channel)
        writes = [
            (base + SETUP, (self.scale & 7) | (self.leak & 7) << 4 | (self.dc_shift & 15) << 8),
            (base + THRESH, (self.peak_thresh & 0xFFFF) | (self.sync_thresh & 0xFFFF) << 16),
            (base + WINDOW, self.win_len & 0x3FF),
            (base + STEP, (self.nom_step & 0xFFFF) | (self.min_step & 0xFFFF) << 16),
            (base + LOOP, (self.kp & 0xFF) | (self.ki & 0xFF) << 8 | (self.bias & 0xFFFF) << 16),
        ]
        for index, template in enumerate(self.templates):
            writes.append((base + TEMPLATE + 4 * index, template & 0x7FFFFFFF))
        for index, (azimuth, role) in enumerate(self.roles):
            writes.append((base + ROLE + 4 * index, (azimuth & 1) | (role & 3) << 1))
        return writes

    @classmethod
    def from_registers(cls, writes, channel, correlators):
        """Configuration that a channel holds after a list of (address, data) writes."""
        config = cls(templates=[0] * correlators, roles=[(AZ_A, ROLE_OFF)] * correlators)
        base = channel_base(channel)
        for address, data in writes:
            offset = address - base
            if offset == SETUP:
                config.scale = data & 7
                config.leak = (data >> 4) & 7
                config.dc_shift = (data >> 8) & 15
            elif offset == THRESH:
                config.peak_thresh = data & 0xFFFF
                config.sync_thresh = (data >> 16) & 0xFFFF
            elif offset == WINDOW:
                config.win_len = data & 0x3FF
            elif offset == STEP:
                config.nom_step = data & 0xFFFF
                config.min_step = (data >> 16) & 0xFFFF
            elif offset == LOOP:
                config.kp = data & 0xFF
                config.ki = (data >> 8) & 0xFF
                config.bias = wrap16s(data >> 16)
            elif TEMPLATE <= offset < TEMPLATE + 4 * correlators:
                config.templates[(offset - TEMPLATE) // 4] = data & 0x7FFFFFFF
            elif ROLE <= offset < ROLE + 4 * correlators:
                config.roles[(offset - ROLE) // 4] = (data & 1, (data >> 1) & 3)
        return config


@dataclass
class Stripe:
    azimuth: int
    start: int
    end: int
    decided: int
    peak: int
    left: int
    right: int
    frac: int
    time: int
    sync_metric: int
    data_metric: int
    sync: bool
    kind: str = "data"

    @property
    def history_word(self):
        return (
            self.peak
            | self.left << 16
            | self.right << 32
            | (self.time & 0x7FFF) << 48
            | self.azimuth << 63
        )


@dataclass
class Record:
    position: int
    error: int
    step: int
    bits: int
    bit_count: int
    channel: int
    position_valid: bool
    saturated: bool
    decided: int
    cycle: int
    time: int
    cross: int
    same: int

    @property
    def word(self):
        return (
            (self.position & 0xFFFF)
            | (self.error & 0xFFFF) << 16
            | (self.step & 0xFFFF) << 32
            | (self.bits & 0xFF) << 48
            | (self.bit_count & 0xF) << 56
            | (self.channel & 3) << 60
            | int(self.position_valid) << 62
            | int(self.saturated) << 63
        )


@dataclass
class ChannelResult:
    channel: int
    stripes: list
    records: list
    history: list
    hist_ptr: int
    sat_count: int
    ref_count: int
    samples: int
    accepted_before: list
    sample_cycle: list
    sample_strobe: list
    sample_interp: list
    sample_target: list
    interp_cycle: list
    interp_sample: list
    reference_decisions: dict
    update_edges: dict
    ambiguous_phase_loads: int
    loop_skips: int
    build_drops: int
    close_references: int
    build_lost: bool = False

    def stamps(self, lat_arm):
        """STAMP_CAPTURE, STAMP_ACC and STAMP_PHASE after a marker armed at sample lat_arm."""
        if lat_arm is None or lat_arm >= self.samples:
            return NO_STAMP, NO_STAMP, NO_STAMP
        interpolated = self.sample_target[lat_arm]
        if interpolated is None:
            return lat_arm, NO_STAMP, NO_STAMP
        cycle = self.interp_cycle[interpolated]
        stamp_acc = sample_count_at(self.accepted_before, cycle + ACC_LATENCY)
        stamp_phase = NO_STAMP
        if interpolated in self.update_edges:
            stamp_phase = sample_count_at(self.accepted_before, self.update_edges[interpolated])
        return lat_arm, stamp_acc, stamp_phase

    def lost(self, fifo_lost=False):
        """REC_LOST after the traffic, set by every counted loss whatever REC_DROPS stands at."""
        return self.build_lost or fifo_lost

    def counts(self, fifo_drops=0):
        rec_drops = min(fifo_drops + self.build_drops, 255)
        return (
            (rec_drops & 0xFF)
            | (self.sat_count & 0xFF) << 8
            | (self.hist_ptr & 0xFF) << 16
            | (self.ref_count & 0xFF) << 24
        )


def trellis(metrics, bias=0):
    """Decide the data bits of one burst from its data stripe metrics."""
    count = min(8, len(metrics) // 2)
    metrics = [metric - bias for metric in metrics]
    floor = -(1 << 20)
    path = [0, floor, floor, floor]
    choices = []
    for step in range(count):
        first, second = metrics[2 * step], metrics[2 * step + 1]
        updated = [0] * 4
        chosen = [0] * 4
        for target in range(4):
            bit, a = target >> 1, target & 1
            best = None
            for b in (0, 1):
                source = 2 * a + b
                c1 = bit ^ a ^ b
                c2 = bit ^ b
                branch = (first if c1 else -first) + (second if c2 else -second)
                candidate = path[source] + branch
                if best is None or candidate > best:
                    best = candidate
                    chosen[target] = source
            updated[target] = best
        path = updated
        choices.append(chosen)
        for value in path:
            assert -(1 << 23) <= value < (1 << 23), "path metric overflow"

    state = max(range(4), key=lambda s: (path[s], -s)) if count else 0
    bits = 0
    for step in reversed(range(count)):
        bits |= (state >> 1) << step
        state = choices[step][state]
    return bits, count


def convolve(bits):
    """Rate 1/2 code with generators 7 and 5, started in state 0."""
    a = b = 0
    symbols = []
    for bit in bits:
        symbols.append(bit ^ a ^ b)
        symbols.append(bit ^ b)
        a, b = bit, a
    return symbols


class PeakSearch:
    def __init__(self, azimuth, threshold):
        self.azimuth = azimuth
        self.threshold = threshold
        self.previous = 0
        self.active = False
        self.start = 0
        self.end = 0
        self.value = 0
        self.left = 0

    def step(self, n, value):
        found = None
        if self.active:
            if value == self.value:
                self.end = n
            elif value < self.value:
                if self.value >= self.threshold:
                    found = (self.start, self.end, self.value, self.left, value)
                self.active = False
            else:
                self.left, self.value = self.value, value
                self.start = self.end = n
        elif value > self.previous:
            self.active = True
            self.left, self.value = self.previous, value
            self.start = self.end = n
        self.previous = value
        return found


def parabolic(left, peak, right, start, end):
    if end > start:
        return 32 * (end - start)
    numerator = right - left
    denominator = 2 * (2 * peak - left - right)
    assert denominator > 0
    magnitude = abs(numerator) * 64 // denominator
    return magnitude if numerator >= 0 else -magnitude


def simulate_channel(config, data, valid, channel=0, trace=None):
    """Run one channel over per-cycle sample data and valid flags.

    Cycle 0 is the first cycle in which the channel is running. Records carry
    the cycle of the sample that decided their reference stripe.
    """
    correlators = len(config.templates)
    assert len(config.roles) == correlators

    weights = np.ones((correlators, TAPS), dtype=np.int64)
    for k, template in enumerate(config.templates):
        for j in range(TAPS):
            if (template >> j) & 1:
                weights[k, j] = -1
    groups = np.zeros((6, correlators), dtype=np.int64)
    for k, (azimuth, role) in enumerate(config.roles):
        if role == ROLE_OFF:
            continue
        groups[azimuth, k] = 1
        if role == ROLE_SYNC:
            groups[2 + azimuth, k] = 1
        elif role == ROLE_ONE:
            groups[4 + azimuth, k] = 1
        elif role == ROLE_ZERO:
            groups[4 + azimuth, k] = -1

    scale = config.scale
    leak = config.leak
    window = config.window
    sync_thresh = config.sync_thresh
    nominal_period = 64 * window

    # input stage
    mean = 0
    y0 = y1 = y2 = y3 = 0
    phase = 0
    step = config.nom_step
    z_hist = [0, 0, 0]
    line = np.zeros(2 * DELAY, dtype=np.int64)
    position = 0

    # accumulators and peak search
    acc = ([0] * ACC_WORDS, [0] * ACC_WORDS)
    offset = 0
    searches = (PeakSearch(AZ_A, config.peak_thresh), PeakSearch(AZ_B, config.peak_thresh))
    sync_hist = ([], [])
    data_hist = ([], [])
    sat_count = 0
    burst_saturated = False

    # tracker
    tracker_step = config.nom_step
    reference_time = None
    reference_count = 0
    cross_time = None
    data_metrics = []
    pending = []
    stripes = []
    records = []
    history = [0] * HISTORY_ENTRIES
    hist_ptr = 0
    reference_decisions = {}
    update_edges = {}
    ambiguous = 0
    loop_skips = 0
    last_record = None
    build_drops = 0
    build_lost = False
    close_references = 0

    accepted_before = []
    sample_cycle = []
    sample_strobe = []
    sample_interp = []
    interp_cycle = []
    interp_sample = []
    count = 0
    n = -1

    for cycle, (x, is_valid) in enumerate(zip(data, valid)):
        accepted_before.append(count)

        correction = 0
        load = None
        if pending and pending[0][0] == cycle + 1:
            load = pending.pop(0)
            correction = load[2]

        if not is_valid:
            if load is not None:
                target = clamp(phase - correction, 0, 131071)
                if target >= 65536:
                    ambiguous += 1
                phase = target & 0xFFFF
                step = load[1]
            continue

        sample = count
        count += 1
        sample_cycle.append(cycle)

        # dc removal
        y = sat9s(x - (mean >> 8))
        mean = wrap16s(mean + (((x << 8) - mean) >> config.dc_shift))

        # interpolator
        y3, y2, y1, y0 = y2, y1, y0, y
        target = clamp(phase + step - correction, 0, 131071)
        strobe = target >= 65536
        phase = target & 0xFFFF
        if load is not None:
            step = load[1]
        sample_strobe.append(strobe)
        if not strobe:
            sample_interp.append(None)
            continue

        mu = phase >> 13
        h0, h1, h2, h3 = COEFFICIENTS[mu]
        z = sat9s((h0 * y0 + h1 * y1 + h2 * y2 + h3 * y3) >> 6)
        n += 1
        sample_interp.append(n)
        interp_cycle.append(cycle)
        interp_sample.append(sample)

        # chip sum and delay line
        q = z + z_hist[0] + z_hist[1] + z_hist[2]
        z_hist = [z, z_hist[0], z_hist[1]]
        # each sum is written twice, so that the taps are one strided slice
        position = (position - 1) % DELAY
        line[position] = q
        line[position + DELAY] = q
        taps = line[position:position + DELAY:4]

        # correlators and metrics
        products = np.abs(weights @ taps)
        totals = (groups @ products).tolist()
        metric = (sat16u(totals[0] >> scale), sat16u(totals[1] >> scale))
        sync_metric = (sat16u(totals[2] >> scale), sat16u(totals[3] >> scale))
        data_metric = (sat16s(totals[4] >> scale), sat16s(totals[5] >> scale))

        # frame accumulators
        saturated = False
        updated = [0, 0]
        for azimuth in (AZ_A, AZ_B):
            old = acc[azimuth][offset]
            total = old - (old >> leak) + metric[azimuth]
            if total > 65535:
                saturated = True
                total = 65535
            acc[azimuth][offset] = total
            updated[azimuth] = total
        offset = 0 if offset + 1 >= window else offset + 1
        if saturated:
            sat_count = min(sat_count + 1, 255)
            burst_saturated = True

        if trace is not None:
            trace.setdefault("metric", []).append(metric)
            trace.setdefault("sync", []).append(sync_metric)
            trace.setdefault("data", []).append(data_metric)
            trace.setdefault("u", []).append(tuple(updated))

        # peak search
        found = []
        for azimuth in (AZ_A, AZ_B):
            sync_hist[azimuth].append(sync_metric[azimuth])
            data_hist[azimuth].append(data_metric[azimuth])
            hit = searches[azimuth].step(n, updated[azimuth])
            if hit is None:
                continue
            start, end, peak, left, right = hit
            frac = parabolic(left, peak, right, start, end)
            stripe = Stripe(
                azimuth=azimuth,
                start=start,
                end=end,
                decided=n,
                peak=peak,
                left=left,
                right=right,
                frac=frac,
                time=(64 * start + frac) & 0xFFFFFFFF,
                sync_metric=sync_hist[azimuth][start],
                data_metric=data_hist[azimuth][start],
                sync=sync_hist[azimuth][start] >= sync_thresh,
            )
            found.append(stripe)

        # history and tracker
        for stripe in found:
            stripes.append(stripe)
            history[hist_ptr] = stripe.history_word
            hist_ptr = (hist_ptr + 1) % HISTORY_ENTRIES

            if stripe.azimuth == AZ_A and stripe.sync:
                if reference_time is not None:
                    same = (stripe.time - reference_time) & 0xFFFFFFFF
                    if same < 32 * window:
                        stripe.kind = "ignored"
                        continue
                stripe.kind = "reference"
                reference_count += 1
                reference_decisions[n] = stripe
                if reference_time is not None:
                    error = sat16s(same - nominal_period)
                    # a missed reference leaves step and phase alone, and the record is still made
                    if same < 96 * window:
                        tracker_step = clamp(tracker_step - ((error * config.ki) >> 6), config.min_step, 65535)
                        correction = sat16s((error * config.kp) << 4)
                        pending.append((cycle + PHASE_LATENCY, tracker_step, correction, n))
                        update_edges[n] = cycle + PHASE_LATENCY
                    else:
                        loop_skips += 1
                    if cross_time is not None:
                        cross = (cross_time - reference_time) & 0xFFFFFFFF
                    else:
                        cross = 0
                    position_valid = cross_time is not None and same < (1 << 20)
                    position_value = (cross * 65536 // same) & 0xFFFF if position_valid else 0
                    bits, bit_count = trellis(data_metrics, config.bias)

                    # The build time is only given as about RECORD_BUILD cycles, so a
                    # reference within twice that of the last record is counted apart.
                    since = None if last_record is None else cycle - last_record
                    if since is not None and since < 2 * RECORD_BUILD:
                        close_references += 1
                    if since is not None and since < RECORD_BUILD:
                        build_drops += 1
                        build_lost = True
                    else:
                        last_record = cycle
                        records.append(
                            Record(
                                position=position_value,
                                error=error,
                                step=tracker_step,
                                bits=bits,
                                bit_count=bit_count,
                                channel=channel,
                                position_valid=position_valid,
                                saturated=burst_saturated,
                                decided=n,
                                cycle=cycle,
                                time=stripe.time,
                                cross=cross,
                                same=same,
                            )
                        )
                reference_time = stripe.time
                cross_time = None
                data_metrics = []
                burst_saturated = False
            elif stripe.azimuth == AZ_B and stripe.sync:
                if reference_time is not None and cross_time is None:
                    cross_time = stripe.time
                    stripe.kind = "cross"
                else:
                    stripe.kind = "sync"
            else:
                stripe.kind = "data"
                if reference_time is not None and len(data_metrics) < 16:
                    data_metrics.append(stripe.data_metric)

    accepted_before.append(count)

    # interpolated sample that each accepted sample first contributes to
    sample_target = []
    following = None
    for index in reversed(range(count)):
        if sample_strobe[index]:
            following = sample_interp[index]
        sample_target.append(following)
    sample_target.reverse()

    return ChannelResult(
        channel=channel,
        stripes=stripes,
        records=records,
        history=history,
        hist_ptr=hist_ptr,
        sat_count=sat_count,
        ref_count=reference_count % 256,
        samples=count,
        accepted_before=accepted_before,
        sample_cycle=sample_cycle,
        sample_strobe=sample_strobe,
        sample_interp=sample_interp,
        sample_target=sample_target,
        interp_cycle=interp_cycle,
        interp_sample=interp_sample,
        reference_decisions=reference_decisions,
        update_edges=update_edges,
        ambiguous_phase_loads=ambiguous,
        loop_skips=loop_skips,
        build_drops=build_drops,
        close_references=close_references,
        build_lost=build_lost,
    )


def sample_count_at(accepted_before, cycle):
    """SAMPLE_COUNT seen at an edge, counting no samples after the traffic."""
    return accepted_before[min(cycle, len(accepted_before) - 1)]


def record_port(completions, ready, cycles, lost=None):
    """Round-robin record port over the four channel FIFOs.

    completions holds (cycle, channel, word) for every record a channel
    completes. The specification leaves the completion cycle to the design,
    so only results that do not depend on it are compared with the design.
    A list given as lost gets the REC_LOST flag of each channel, set by every
    discarded record, also with REC_DROPS at 255.
    """
    pending = sorted(completions)
    fifos = [[] for _ in range(4)]
    drops = [0] * 4
    output = None
    last = 3
    delivered = []
    index = 0
    for cycle in range(cycles):
        taken = output is not None and ready(cycle)
        if taken:
            delivered.append((cycle, output[0], output[1]))
            output = None

        granted = None
        if output is None:
            for step in range(1, 5):
                channel = (last + step) % 4
                if fifos[channel]:
                    granted = channel
                    break
        if granted is not None:
            output = (granted, fifos[granted].pop(0))
            last = granted

        while index < len(pending) and pending[index][0] == cycle:
            _, channel, word = pending[index]
            index += 1
            if len(fifos[channel]) == FIFO_DEPTH:
                fifos[channel].pop(0)
                drops[channel] = min(drops[channel] + 1, 255)
                if lost is not None:
                    lost[channel] = True
            fifos[channel].append(word)
    return delivered, drops, fifos, output
