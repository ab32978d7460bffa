#!/usr/bin/env python3
"""Write the testbench runs in tests/cases/ from the reference model.

Every run folder is rewritten from fixed seeds, and the script exits with
status 1 when the model does not give the behaviour a run is meant to show.
"""

import argparse
import copy
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.svo_model import (  # noqa: E402
    AZ_A,
    AZ_B,
    CTRL,
    HISTORY_ENTRIES,
    NO_STAMP,
    REVISION,
    ROLE_OFF,
    ROLE_ONE,
    ROLE_SYNC,
    ROLE_ZERO,
    TAPS,
    ChannelConfig,
    convolve,
    record_port,
    simulate_channel,
)

CASES = ROOT / "tests" / "cases"
MAXIMUM_LINES = 20000
END_OF_WRITES = 0xFFFFFFFFFFFF

# acceptance of a run by the model
POSITION_TOLERANCE = 128
ACQUISITION_FRAMES = 10
MINIMUM_MARGIN = 1.05

# traffic timing in sample clock cycles
ENABLE_TO_TRAFFIC = 1024
QUIET_TAIL = 256
RECORD_LATENCY = 60
RELEASE_DELAY = 64

# servo frame in chips, at 4.25 input samples per chip when the tape is nominal
FRAME_CHIPS = 128
NOMINAL_SAMPLES_PER_CHIP = 4.25
TRANSITION = 0.5
REFERENCE_END = 31.0

# the profile peaks this far past a stripe end, through the interpolator and chip sum
CHIP_DELAY = 0.25

# full-scale chips give this matched correlation on one correlator
FULL_SCALE_CORRELATION = 31 * 4 * 128


@dataclass(frozen=True)
class Layout:
    """Correlator set and stripe places of a servo frame.

    Data stripes are on azimuth A. data_ends are the ends of the data slots
    in chips from the frame start, and crosses the cross stripe offsets D
    that the runs use. A layout without a zero sequence leaves the slot of
    a coded 0 empty. decode_bar is the share of settled bursts that must
    decode.
    """

    templates: tuple
    roles: tuple
    data_ends: tuple
    crosses: tuple
    decode_bar: float

    @property
    def data_bits(self):
        return len(self.data_ends) // 2

    def sequence(self, azimuth, role):
        for template, assigned in zip(self.templates, self.roles):
            if assigned == (azimuth, role):
                return template
        return None

    @property
    def sends_zero(self):
        return self.sequence(AZ_A, ROLE_ZERO) is not None


# sync, one and zero on azimuth A, then the same on azimuth B
SIX = Layout(
    templates=(0x54B6764C, 0x741617DA, 0x65349FBF, 0x63D23EF4, 0x4C7ED94A, 0x73C2A3C7),
    roles=(
        (AZ_A, ROLE_SYNC),
        (AZ_A, ROLE_ONE),
        (AZ_A, ROLE_ZERO),
        (AZ_B, ROLE_SYNC),
        (AZ_B, ROLE_ONE),
        (AZ_B, ROLE_ZERO),
    ),
    data_ends=(94.0, 103.0, 132.25, 152.75),
    crosses=(16.0, 21.0, 26.0, 31.0),
    decode_bar=1.0,
)

# sync A, sync B and one A. The one sequence starts with the last 13 chips
# of sync A and ends with its first 13, so the one correlator sees part of
# the reference in both slots of every frame and keeps them in the profile
# when they are empty.
THREE = Layout(
    templates=(0x61191036, 0x30D9F3CF, 0x40DAF846),
    roles=((AZ_A, ROLE_SYNC), (AZ_B, ROLE_SYNC), (AZ_A, ROLE_ONE)),
    data_ends=(49.0, 141.0),
    crosses=(50.0, 58.0, 66.0, 74.0),
    decode_bar=1.0,
)


def layout_for(correlators):
    return SIX if correlators >= len(SIX.templates) else THREE


CORRELATORS = 3
LAYOUT = layout_for(CORRELATORS)


def configure(correlators):
    """Select the correlator count of the built design and its layout."""
    global CORRELATORS, LAYOUT
    CORRELATORS = correlators
    LAYOUT = layout_for(correlators)


def correlator_set(correlators):
    """Templates and roles of a channel, with any correlator past the layout off."""
    spare = correlators - len(LAYOUT.templates)
    return list(LAYOUT.templates) + [0] * spare, list(LAYOUT.roles) + [(AZ_A, ROLE_OFF)] * spare


def sync_set(correlators):
    """Every correlator on a sync template, split evenly between the azimuths."""
    half = correlators // 2
    sync_a, sync_b = LAYOUT.sequence(AZ_A, ROLE_SYNC), LAYOUT.sequence(AZ_B, ROLE_SYNC)
    templates = [sync_a] * half + [sync_b] * half + [0] * (correlators % 2)
    roles = [(AZ_A, ROLE_SYNC)] * half + [(AZ_B, ROLE_SYNC)] * half + [(AZ_A, ROLE_OFF)] * (correlators % 2)
    return templates, roles


def chips_of(template):
    return np.array([-1 if (template >> (TAPS - 1 - index)) & 1 else 1 for index in range(TAPS)])


def edge(offset):
    """Raised-cosine step from 0 to 1 over TRANSITION chips centred on 0."""
    phase = np.clip(offset / TRANSITION + 0.5, 0.0, 1.0)
    return 0.5 - 0.5 * np.cos(np.pi * phase)


def add_stripe(signal, tape, start, code, amplitude):
    """Add one 31-chip stripe that starts at tape position start (chips)."""
    lo = np.searchsorted(tape, start - 1.0)
    hi = np.searchsorted(tape, start + TAPS + 1.0)
    if hi <= lo:
        return
    offset = tape[lo:hi] - start
    boundary = np.rint(offset)
    fraction = offset - boundary
    index = boundary.astype(int)
    padded = np.concatenate(([0], code, [0]))
    before = padded[np.clip(index, 0, TAPS + 1)]
    after = padded[np.clip(index + 1, 0, TAPS + 1)]
    signal[lo:hi] += amplitude * (before + (after - before) * edge(fraction))


@dataclass
class Tape:
    """Tape motion and stripe content seen by one reader."""

    speed: float = 1.0
    wobble: float = 0.0
    wobble_frames: float = 12.0
    cross_chips: float = 20.0
    amplitude: float = 20.0
    noise: float = 3.0
    dc: float = 5.0
    phase_chips: float = 0.0
    seed: int = 0
    data: bool = True
    missing: tuple = ()

    def position(self, lines):
        """Tape position in chips at each input sample."""
        index = np.arange(lines, dtype=float)
        rate = self.speed / NOMINAL_SAMPLES_PER_CHIP
        period = self.wobble_frames * FRAME_CHIPS * NOMINAL_SAMPLES_PER_CHIP
        drift = 0.0
        if self.wobble:
            drift = self.wobble * period / (2 * np.pi) * (1 - np.cos(2 * np.pi * index / period))
        return self.phase_chips + rate * (index + drift)


@dataclass
class Frame:
    index: int
    bits: list


def synthesize(tape, lines):
    """Quantized samples and the frames that they carry."""
    rng = np.random.default_rng(tape.seed)
    position = tape.position(lines)
    signal = np.zeros(lines)
    frames = []
    first = math.floor((position[0] - FRAME_CHIPS - TAPS) / FRAME_CHIPS)
    last = math.ceil(position[-1] / FRAME_CHIPS) + 1
    reference = chips_of(LAYOUT.sequence(AZ_A, ROLE_SYNC))
    cross = chips_of(LAYOUT.sequence(AZ_B, ROLE_SYNC))
    symbols = {1: chips_of(LAYOUT.sequence(AZ_A, ROLE_ONE))}
    if LAYOUT.sends_zero:
        symbols[0] = chips_of(LAYOUT.sequence(AZ_A, ROLE_ZERO))
    for index in range(first, last):
        start = index * FRAME_CHIPS
        bits = [int(bit) for bit in rng.integers(0, 2, LAYOUT.data_bits)]
        frames.append(Frame(index, bits))
        if index not in tape.missing:
            add_stripe(signal, position, start + REFERENCE_END - TAPS, reference, tape.amplitude)
        add_stripe(signal, position, start + REFERENCE_END + tape.cross_chips - TAPS, cross, tape.amplitude)
        for end, symbol in zip(LAYOUT.data_ends, convolve(bits) if tape.data else []):
            if symbol in symbols:
                add_stripe(signal, position, start + end - TAPS, symbols[symbol], tape.amplitude)
    noise = rng.normal(0.0, tape.noise, lines) if tape.noise else 0.0
    samples = np.clip(np.rint(signal + tape.dc + noise), -128, 127).astype(int)
    return samples.tolist(), position, frames


@dataclass
class Channel:
    """One channel of a run: its tape, configuration and traffic window."""

    tape: Tape
    config: ChannelConfig
    start: int = 0
    enable_line: int = None
    gap_rate: float = 0.0
    gap_loads: int = 0
    marker: str = "reference"
    marker_record: int = 4
    marker_sample: int = 0
    settle_frames: int = 8
    expect_records: bool = True
    expect_saturation: bool = False
    check_bits: bool = True
    error_tolerance: int = 48
    step_tolerance: int = 40
    calibrate: bool = True
    bias_offset: int = 0
    sync_edge: str = None


@dataclass
class Run:
    name: str
    lines: int
    channels: dict
    flags: int = 0
    rec_ready_low: bool = False


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


def spread(stream, position, valid):
    """Lay the sample stream onto the lines that carry a valid sample.

    Returns the data of each line, the tape position of the sample at or
    after each line, and the tape advance per sample there.
    """
    valid = np.array(valid)
    index = np.minimum(np.cumsum(valid) - valid, len(stream) - 2)
    data = np.where(valid == 1, np.array(stream)[index], 0)
    return data.tolist(), position[index], position[index + 1] - position[index]


def ideal_step(rate, line):
    """Step that gives four interpolated samples per chip at a line."""
    return 4 * 65536 * rate[min(line, len(rate) - 1)]


def frame_at(position, line):
    """Frame whose reference stripe ends nearest to a line."""
    return round((position[min(line, len(position) - 1)] - REFERENCE_END) / FRAME_CHIPS)


@dataclass
class Calibration:
    peak_thresh: int
    sync_thresh: int
    bias: int
    margins: tuple


def calibrate(spec, channel, data, valid, position, frames, thresholds=(0xFFFF, 0xFFFF)):
    """PEAK_THRESH, SYNC_THRESH and BIAS from the profile of one pass.

    The highest local maximum of the settled profile within a chip of each
    stripe end is that stripe's peak, and all others are sidelobes. Each
    threshold is put at the geometric mean of the lowest wanted value and
    the highest unwanted one, and the margin between them is returned with
    it. BIAS is put halfway between the lowest data metric of a sent 1 and
    the highest one of a sent 0. The pass runs with the thresholds given,
    so that the timing loop works as it will in the run.
    """
    config = copy.copy(spec.config)
    config.peak_thresh, config.sync_thresh = thresholds
    trace = {}
    result = simulate_channel(config, data[spec.start:], valid[spec.start:], channel, trace=trace)
    updated = np.array(trace["u"])
    sync = np.array(trace["sync"])
    metric = np.array(trace["data"])
    chip = position[spec.start + np.array(result.interp_cycle)] - CHIP_DELAY
    ends = [[REFERENCE_END], [REFERENCE_END + spec.tape.cross_chips]]
    carries_data = spec.tape.data and any(role == ROLE_ONE for _, role in config.roles)
    if carries_data:
        ends[AZ_A] += list(LAYOUT.data_ends)

    settled = len(updated) // 3
    peaks, sidelobes, sync_wanted, sync_unwanted = [], [], [], []
    sent = {0: [], 1: []}
    for azimuth in (AZ_A, AZ_B):
        values = updated[:, azimuth]
        best = {}
        for n in range(settled, len(values) - 1):
            if not (values[n] > values[n - 1] and values[n] >= values[n + 1]):
                continue
            offsets = chip[n] - np.array(ends[azimuth])
            within = (offsets + FRAME_CHIPS / 2) % FRAME_CHIPS - FRAME_CHIPS / 2
            nearest = int(np.argmin(np.abs(within)))
            if abs(within[nearest]) > 1.0:
                sidelobes.append(values[n])
                continue
            key = (round((offsets[nearest] - within[nearest]) / FRAME_CHIPS), nearest)
            if key in best:
                sidelobes.append(min(values[n], values[best[key]]))
                if values[n] <= values[best[key]]:
                    continue
            best[key] = n
        for (frame, nearest), n in best.items():
            if azimuth == AZ_A and nearest == 0 and frame in spec.tape.missing:
                continue
            peaks.append(values[n])
            (sync_wanted if nearest == 0 else sync_unwanted).append(sync[n, azimuth])
            if azimuth == AZ_A and nearest > 0 and frame in frames:
                sent[convolve(frames[frame].bits)[nearest - 1]].append(metric[n, AZ_A])
    peak = math.sqrt(min(peaks) * max(sidelobes))
    if sync_unwanted:
        sync_level = math.sqrt(min(sync_wanted) * max(sync_unwanted))
        sync_margin = min(sync_wanted) / max(sync_unwanted)
    else:
        sync_level = min(sync_wanted) / 2
        sync_margin = math.inf
    margins = (min(peaks) / max(sidelobes), sync_margin)
    bias = 0
    if not LAYOUT.sends_zero and sent[0] and sent[1]:
        bias = round((min(sent[1]) + max(sent[0])) / 2)
        margins += (min(sent[1]) / max(max(sent[0]), 1),)
    return Calibration(min(round(peak), 0xFFFF), min(round(sync_level), 0xFFFF), bias, margins)


def servo_config(tape, scale=1, leak=2, kp=0x20, ki=0x40, commanded=None, sync_only=False, **changes):
    nominal = round(4 * 65536 * (commanded or tape.speed) / NOMINAL_SAMPLES_PER_CHIP)
    templates, roles = (sync_set if sync_only else correlator_set)(CORRELATORS)
    config = ChannelConfig(
        scale=scale,
        leak=leak,
        dc_shift=8,
        peak_thresh=0,
        sync_thresh=0,
        win_len=512,
        nom_step=nominal,
        min_step=0x8000,
        kp=kp,
        ki=ki,
        templates=templates,
        roles=roles,
    )
    for name, value in changes.items():
        setattr(config, name, value)
    return config


@dataclass
class Outcome:
    channel: int
    spec: Channel
    result: object
    data: list
    valid: list
    position: object
    rate: object
    frames: dict
    marker: int = None
    stamps: tuple = (NO_STAMP, NO_STAMP, NO_STAMP)
    reference_frames: list = field(default_factory=list)
    summary: dict = field(default_factory=dict)


def simulate(spec, channel, data, valid):
    begin = spec.start
    return simulate_channel(spec.config, data[begin:], valid[begin:], channel)


def run_channel(run, channel, spec):
    stream, stream_position, frames = synthesize(spec.tape, run.lines)
    end = run.lines - QUIET_TAIL
    valid = [0] * spec.start + [1] * (end - spec.start) + [0] * QUIET_TAIL
    if spec.gap_rate:
        rng = np.random.default_rng(spec.tape.seed + 7919)
        for line in range(spec.start, end):
            if rng.random() < spec.gap_rate:
                valid[line] = 0
    data, position, rate = spread(stream, stream_position, valid)
    frames = {frame.index: frame for frame in frames}
    margins = None
    if spec.calibrate:
        # open loop first, then with the loop tracking, and settle between the two
        opened = calibrate(spec, channel, data, valid, position, frames)
        closed = calibrate(spec, channel, data, valid, position, frames, (opened.peak_thresh, opened.sync_thresh))
        levels = (round(math.sqrt(opened.peak_thresh * closed.peak_thresh)),
                  round(math.sqrt(opened.sync_thresh * closed.sync_thresh)))
        spec.config.peak_thresh, spec.config.sync_thresh = levels
        final = calibrate(spec, channel, data, valid, position, frames, levels)
        margins = final.margins
        check(margins[0] >= MINIMUM_MARGIN or not spec.check_bits,
              f"{run.name} channel {channel}: peak margin {margins[0]:.2f}")
        check(margins[1] >= MINIMUM_MARGIN, f"{run.name} channel {channel}: sync margin {margins[1]:.2f}")
        if not LAYOUT.sends_zero and spec.tape.data:
            check(len(margins) == 3 and margins[2] >= MINIMUM_MARGIN,
                  f"{run.name} channel {channel}: no BIAS separates sent ones from zeros")
            spec.config.bias = final.bias
    spec.config.bias += spec.bias_offset
    result = simulate(spec, channel, data, valid)

    # phase loads in cycles without a sample
    placed = 0
    candidate = 2
    while placed < spec.gap_loads and candidate < len(result.records):
        record = result.records[candidate]
        candidate += 3
        line = spec.start + result.update_edges[record.decided] - 1
        if line >= run.lines or not valid[line]:
            continue
        valid[line] = 0
        trial_data = spread(stream, stream_position, valid)[0]
        trial = simulate(spec, channel, trial_data, valid)
        if trial.ambiguous_phase_loads:
            valid[line] = 1
            continue
        result = trial
        placed += 1
    data, position, rate = spread(stream, stream_position, valid)
    check(placed == spec.gap_loads, f"{run.name} channel {channel}: placed {placed} phase loads in gaps")
    check(result.ambiguous_phase_loads == 0, f"{run.name} channel {channel}: phase load past one sample")

    if spec.sync_edge:
        result = move_sync_thresh(run, channel, spec, result, data, valid)

    check(result.close_references == 0, f"{run.name} channel {channel}: reference within a record build time")
    outcome = Outcome(channel, spec, result, data, valid, position, rate, frames)
    if margins:
        outcome.summary["margins"] = tuple(round(value, 2) for value in margins)
    outcome.marker = pick_marker(run, outcome)
    outcome.stamps = result.stamps(outcome.marker)
    return outcome


def move_sync_thresh(run, channel, spec, result, data, valid):
    """Put SYNC_THRESH on the lowest sync metric, or just above the highest other one.

    Every stripe keeps its class, so the result stays the same, and the
    comparison is then tested at equality on one stripe of the run.
    """
    name = f"{run.name} channel {channel}"
    sync = [stripe for stripe in result.stripes if stripe.sync]
    other = [stripe for stripe in result.stripes if not stripe.sync]
    check(sync and other, f"{name}: no stripe on one side of SYNC_THRESH")
    lowest = min(stripe.sync_metric for stripe in sync)
    highest = max(stripe.sync_metric for stripe in other)
    check(highest < lowest, f"{name}: sync metrics overlap")
    threshold = lowest if spec.sync_edge == "sync" else highest + 1
    spec.config.sync_thresh = threshold
    moved = simulate(spec, channel, data, valid)
    check([record.word for record in moved.records] == [record.word for record in result.records]
          and [stripe.kind for stripe in moved.stripes] == [stripe.kind for stripe in result.stripes],
          f"{name}: SYNC_THRESH {threshold:#x} changes the result")
    return moved


def pick_marker(run, outcome):
    """Sample number for LAT_ARM, or None."""
    spec, result = outcome.spec, outcome.result
    if spec.marker is None:
        return None
    records = result.records[spec.marker_record:]
    if spec.marker == "plain":
        sample = spec.marker_sample
        while not result.sample_strobe[sample]:
            sample += 1
        return sample
    for record in records:
        sample = result.interp_sample[record.decided]
        if spec.marker == "reference":
            return sample
        previous = sample - 1
        if spec.marker == "skip" and previous >= 0 and not result.sample_strobe[previous]:
            if result.sample_cycle[previous] + 1 == result.sample_cycle[sample]:
                return previous
        if spec.marker == "gap":
            cycle = result.sample_cycle[sample]
            window = outcome.valid[spec.start + cycle:spec.start + cycle + 23]
            if 0 in window:
                return sample
    raise CheckFailed(f"{run.name} channel {outcome.channel}: no sample fits a {spec.marker} marker")


def check_channel(run, outcome):
    spec, result, position = outcome.spec, outcome.result, outcome.position
    name = f"{run.name} channel {outcome.channel}"
    summary = outcome.summary
    summary["stripes"] = len(result.stripes)
    summary["records"] = len(result.records)
    summary["sat_count"] = result.sat_count

    if spec.expect_saturation:
        check(result.sat_count > 0, f"{name}: no accumulator update saturated")
        plateaus = [stripe for stripe in result.stripes if stripe.end > stripe.start]
        check(plateaus, f"{name}: no plateau peak")
        check(all(stripe.peak == 0xFFFF for stripe in plateaus if stripe.kind == "reference"),
              f"{name}: a reference plateau is not saturated")
        summary["plateaus"] = len(plateaus)

    if not spec.expect_records:
        check(not result.records, f"{name}: unexpected records")
        return

    references = sorted(result.reference_decisions)
    frames = [frame_at(position, spec.start + result.interp_cycle[n]) for n in references]
    outcome.reference_frames = frames
    check(len(frames) >= 2, f"{name}: fewer than two reference stripes")
    expected_frames = [frame for frame in range(frames[0], frames[-1] + 1) if frame not in spec.tape.missing]
    check(frames == expected_frames, f"{name}: reference frames {frames}")

    first_full = frame_at(position, spec.start) + 1
    check(frames[0] - first_full <= ACQUISITION_FRAMES, f"{name}: acquisition took {frames[0] - first_full} frames")
    last_line = run.lines - QUIET_TAIL - 1
    last_expected = math.floor((position[last_line] - REFERENCE_END - 2.0) / FRAME_CHIPS)
    check(frames[-1] == last_expected, f"{name}: last reference in frame {frames[-1]}, expected {last_expected}")
    summary["acquisition_frames"] = frames[0] - first_full

    settled_from = frames[0] + spec.settle_frames
    first = result.records[0]
    summary["first_step_error"] = round(first.step - ideal_step(outcome.rate, spec.start + first.cycle))
    summary["nominal_step_error"] = round(spec.config.nom_step - ideal_step(outcome.rate, spec.start))
    worst_position = worst_error = worst_step = 0
    checked = decoded = 0
    misses = []
    long_bursts = 0
    for index, (record, frame) in enumerate(zip(result.records, frames[1:])):
        line = spec.start + record.cycle
        burst = outcome.frames[frame - 1]
        if frame - frames[index] > 1:
            long_bursts += 1
            check(index > 0 and record.step == result.records[index - 1].step,
                  f"{name}: step moved after the missing reference of frame {frame - 1}")
            check(record.decided not in result.update_edges,
                  f"{name}: phase update after the missing reference of frame {frame - 1}")
            continue
        if frame - 1 < settled_from:
            continue
        checked += 1
        expected_bits = sum(bit << index for index, bit in enumerate(burst.bits))
        if record.bit_count == LAYOUT.data_bits and record.bits == expected_bits:
            decoded += 1
        elif spec.tape.data:
            misses.append(f"frame {burst.index} gave {record.bit_count} bits {record.bits:02x}, sent {expected_bits:02x}")
        check(record.position_valid, f"{name}: frame {burst.index} has no valid position")
        expected_position = spec.tape.cross_chips / FRAME_CHIPS * 65536
        worst_position = max(worst_position, abs(record.position - expected_position))
        worst_error = max(worst_error, abs(record.error))
        worst_step = max(worst_step, abs(record.step - ideal_step(outcome.rate, line)))
    check(checked >= 4, f"{name}: only {checked} settled records")
    check(result.loop_skips == long_bursts, f"{name}: {result.loop_skips} loop updates skipped, "
                                            f"{long_bursts} bursts over a missing reference")
    if spec.check_bits and spec.tape.data:
        check(decoded >= LAYOUT.decode_bar * checked,
              f"{name}: decoded {decoded} of {checked} bursts, under {LAYOUT.decode_bar:.0%}: {'; '.join(misses)}")
    check(worst_position <= POSITION_TOLERANCE, f"{name}: position off by {worst_position:.0f}")
    check(worst_error <= spec.error_tolerance, f"{name}: period error {worst_error} after settling")
    check(worst_step <= spec.step_tolerance, f"{name}: step off by {worst_step:.0f} after settling")
    if spec.tape.data:
        summary.update(decoded=decoded, misses=misses)
    if spec.tape.missing:
        summary.update(long_bursts=long_bursts)
    summary.update(
        settled_records=checked,
        position_error=round(worst_position),
        period_error=worst_error,
        step_error=round(worst_step),
        settled_after=settle_point(outcome),
    )


def settle_point(outcome):
    """Records until the step stays within tolerance of the tape speed."""
    spec, result = outcome.spec, outcome.result
    last_bad = 0
    for index, record in enumerate(result.records):
        if abs(record.step - ideal_step(outcome.rate, spec.start + record.cycle)) > spec.step_tolerance:
            last_bad = index + 1
    return last_bad


def check_latency(run, outcome):
    spec, result = outcome.spec, outcome.result
    name = f"{run.name} channel {outcome.channel}"
    capture, acc, phase = outcome.stamps
    if outcome.marker is None:
        return
    check(capture == outcome.marker, f"{name}: capture stamp")
    check(acc != NO_STAMP, f"{name}: marker gave no accumulator stamp")
    check((phase != NO_STAMP) == (spec.marker != "plain"), f"{name}: phase stamp {phase:x}")
    outcome.summary["latency"] = (acc - capture, None if phase == NO_STAMP else phase - capture)
    cycle = result.sample_cycle[outcome.marker]
    quiet = all(outcome.valid[spec.start + cycle:spec.start + cycle + 24])
    if quiet and spec.marker == "reference":
        check((acc - capture, phase - capture) == (10, 22), f"{name}: latencies {acc - capture}, {phase - capture}")
    if quiet and spec.marker == "skip":
        check((acc - capture, phase - capture) == (11, 23), f"{name}: latencies {acc - capture}, {phase - capture}")


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_run(run, outcomes):
    folder = CASES / run.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()

    # register writes
    writes = []
    mask = 0
    for channel, outcome in sorted(outcomes.items()):
        check(len(outcome.spec.config.templates) == CORRELATORS, f"{run.name}: correlator count")
        writes += outcome.spec.config.registers(channel)
        mask |= 1 << channel
    if not run.flags & 2:
        writes.append((CTRL, mask))
    write_hex(folder / "writes.hex", [address << 32 | data for address, data in writes] + [END_OF_WRITES], 12)

    # traffic
    check(run.lines <= MAXIMUM_LINES, f"{run.name}: {run.lines} lines")
    lines = []
    for line in range(run.lines):
        word = 0
        for channel, outcome in outcomes.items():
            word |= (outcome.data[line] & 0xFF) << (8 * channel)
            word |= outcome.valid[line] << (32 + channel)
        lines.append(word)
    write_hex(folder / "samples.hex", lines, 9)

    # records through the port
    completions = []
    for channel, outcome in outcomes.items():
        for record in outcome.result.records:
            completions.append((outcome.spec.start + record.cycle + RECORD_LATENCY, channel, record.word))
    release = run.lines + RELEASE_DELAY if run.rec_ready_low else 0
    fifo_lost = [False] * 4
    delivered, drops, fifos, output = record_port(completions, lambda cycle: cycle >= release, release + 2 * run.lines,
                                                  fifo_lost)
    check(not any(fifos) and output is None, f"{run.name}: records left in the port")
    if not run.rec_ready_low:
        check(not any(drops), f"{run.name}: records dropped with a ready controller")

    meta = [0] * 32
    meta[0] = run.lines
    bursts = []
    for channel in range(4):
        outcome = outcomes.get(channel)
        words = [word for _, source, word in delivered if source == channel]
        write_hex(folder / f"records{channel}.hex", words or [0], 16)
        meta[1 + channel] = len(words)
        history = outcome.result.history if outcome else [0] * HISTORY_ENTRIES
        write_hex(folder / f"history{channel}.hex", history, 16)
        if outcome is None:
            meta[5 + channel] = meta[9 + channel] = meta[13 + channel] = NO_STAMP
            continue
        capture, acc, phase = outcome.stamps
        meta[5 + channel] = NO_STAMP if outcome.marker is None else outcome.marker
        meta[9 + channel] = NO_STAMP if acc == NO_STAMP else acc - capture
        meta[13 + channel] = NO_STAMP if phase == NO_STAMP else phase - capture
        meta[17 + channel] = outcome.result.counts(drops[channel])
        meta[27] |= int(outcome.result.lost(fifo_lost[channel])) << channel
        check((meta[27] >> channel & 1) == (meta[17 + channel] & 0xFF != 0),
              f"{run.name}: channel {channel} REC_LOST disagrees with REC_DROPS")
        if outcome.spec.expect_records:
            frames = outcome.reference_frames
            bursts.append(frames[-1] - frames[0])
    meta[21] = min(bursts) if bursts else 0
    meta[26] = run.flags
    meta[28] = REVISION
    write_hex(folder / "meta.hex", meta, 8)

    if run.flags & 2:
        enables = [NO_STAMP] * 4
        for channel, outcome in outcomes.items():
            enables[channel] = outcome.spec.enable_line
        write_hex(folder / "enable.hex", enables, 8)
    return meta, delivered, drops


def frames_to_lines(frames, speed=1.0):
    """Traffic lines for a number of frames, with the idle tail."""
    return int(frames * FRAME_CHIPS * NOMINAL_SAMPLES_PER_CHIP / speed) + QUIET_TAIL


def workload():
    channels = {}
    plan = ((1.0002, 37.5, 100), (0.9997, 90.25, 101), (1.0003, 5.0, 102), (0.9999, 61.75, 104))
    for channel, (speed, phase, seed) in enumerate(plan):
        cross = LAYOUT.crosses[channel]
        tape = Tape(speed=speed, wobble=0.0002, cross_chips=cross, phase_chips=phase, seed=seed)
        config = servo_config(tape, commanded=1.0)
        channels[channel] = Channel(tape, config, marker="reference", marker_record=10,
                                    sync_edge="sync" if channel == 3 else None)
    return Run("workload", frames_to_lines(24.4), channels)


def speeds():
    channels = {}
    plan = (
        (1.06, 1.0610, 1, "reference", 0, 11.0, 200),
        (0.90, 0.8991, 1, "skip", 1, 34.0, 201),
        (0.95, 0.9490, 0, "skip", 1, 80.0, 203),
        (1.03, 1.0310, 0, "reference", 0, 57.0, 202),
    )
    for channel, (commanded, speed, cross, marker, scale, phase, seed) in enumerate(plan):
        tape = Tape(speed=speed, wobble=0.0003, wobble_frames=9.0, cross_chips=LAYOUT.crosses[cross],
                    phase_chips=phase, seed=seed)
        config = servo_config(tape, commanded=commanded, scale=scale)
        channels[channel] = Channel(tape, config, marker=marker, marker_record=3)
    return Run("speeds", frames_to_lines(24.4, 0.90), channels)


def fullscale():
    channels = {}
    # LEAK over SCALE takes the accumulated peak of the sync correlators to one to two times full scale
    per_azimuth = CORRELATORS // 2
    gain = max(1, round(math.log2(2 * 65536 / (per_azimuth * FULL_SCALE_CORRELATION))))
    scales = (1, 2, 0, 2) if gain == 1 else (0, 1, 0, 1)
    for channel, (scale, cross) in enumerate(zip(scales, (36.0, 40.0, 44.0, 48.0))):
        leak = scale + gain
        tape = Tape(speed=1.0 + 0.0001 * (channel - 1.5), wobble=0.0001, amplitude=127.0, data=False,
                    cross_chips=cross, phase_chips=17.0 * channel + 3.0, seed=300 + channel)
        config = servo_config(tape, commanded=1.0, scale=scale, leak=leak, sync_only=True)
        channels[channel] = Channel(tape, config, marker="reference", marker_record=8, expect_saturation=True,
                                    check_bits=False, error_tolerance=96, step_tolerance=80)
    return Run("fullscale", frames_to_lines(22.4), channels)


def window():
    channels = {}
    plan = ((2, 0, 1, 1500), (3, 1, 2, 1500), (4, 2, 3, 1500), (5, 0, 7, 60000))
    for channel, (length, scale, leak, peak) in enumerate(plan):
        tape = Tape(speed=1.0 - 0.0002 * channel, cross_chips=LAYOUT.crosses[channel],
                    phase_chips=29.0 * channel, seed=400 + channel)
        config = servo_config(tape, commanded=1.0, scale=scale, leak=leak, win_len=length,
                              peak_thresh=peak, sync_thresh=0xFFFF)
        # inverted templates give the same |r| and take every template bit of the adder trees to its other value
        if channel % 2 == 0:
            config.templates = [template ^ 0x7FFFFFFF if template else 0 for template in config.templates]
        channels[channel] = Channel(tape, config, marker="plain", marker_sample=2000 + 700 * channel,
                                    expect_records=False, calibrate=False, expect_saturation=channel == 3)
    return Run("window", frames_to_lines(9.3), channels)


def backpressure():
    tape = Tape(speed=1.0001, wobble=0.0002, cross_chips=LAYOUT.crosses[1], phase_chips=70.0, seed=500)
    config = servo_config(tape, commanded=1.0)
    channels = {2: Channel(tape, config, marker=None, settle_frames=4)}
    return Run("backpressure", frames_to_lines(16.6), channels, flags=1, rec_ready_low=True)


def acquire():
    channels = {}
    rng = np.random.default_rng(600)
    for channel in range(4):
        enable = int(rng.integers(200, 3000))
        tape = Tape(speed=1.0 + 0.0002 * (channel - 1.5), wobble=0.0002, cross_chips=LAYOUT.crosses[channel],
                    phase_chips=float(rng.uniform(0, FRAME_CHIPS)), seed=600 + channel)
        config = servo_config(tape, commanded=1.0)
        channels[channel] = Channel(tape, config, start=enable + ENABLE_TO_TRAFFIC, enable_line=enable,
                                    marker=None, sync_edge="data" if channel == 1 else None)
    return Run("acquire", 3000 + ENABLE_TO_TRAFFIC + frames_to_lines(19.5), channels, flags=2)


def gaps():
    channels = {}
    for channel, marker in enumerate(("reference", "skip", "gap", "reference")):
        tape = Tape(speed=1.0 + 0.0002 * (1.5 - channel), wobble=0.0002, cross_chips=LAYOUT.crosses[3 - channel],
                    phase_chips=41.0 * channel + 7.0, seed=700 + channel)
        config = servo_config(tape, commanded=1.0, ki=0x30, kp=0x18)
        channels[channel] = Channel(tape, config, gap_rate=0.02, gap_loads=2, marker=marker, marker_record=6,
                                    bias_offset=200 - 400 * (channel % 2),
                                    sync_edge="data" if channel == 1 else None)
    return Run("gaps", frames_to_lines(24.4), channels)


def missed():
    channels = {}
    for channel in range(4):
        tape = Tape(speed=1.0 + 0.0002 * (channel - 1.5), wobble=0.0002, cross_chips=LAYOUT.crosses[channel],
                    phase_chips=11.0 * channel + 3.0, seed=800 + channel, data=False,
                    missing=(8 + channel, 14 + channel))
        config = servo_config(tape, commanded=1.0, leak=0, sync_only=True)
        channels[channel] = Channel(tape, config, marker="reference", marker_record=2, check_bits=False)
    return Run("missed", frames_to_lines(22.4), channels)


RUNS = (workload, speeds, fullscale, window, backpressure, acquire, gaps, missed)


def main():
    global CASES
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--correlators", type=int, default=CORRELATORS, choices=range(3, 9),
                        help="correlators per channel of the built design")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the run folders")
    arguments = parser.parse_args()
    configure(arguments.correlators)
    CASES = arguments.out

    failures = []
    for build in RUNS:
        run = build()
        try:
            outcomes = {}
            for channel, spec in run.channels.items():
                outcome = run_channel(run, channel, spec)
                check_channel(run, outcome)
                check_latency(run, outcome)
                outcomes[channel] = outcome
            meta, delivered, drops = write_run(run, outcomes)
        except CheckFailed as failure:
            failures.append(str(failure))
            print(f"{run.name}: FAIL {failure}")
            continue
        checked = sum(outcome.summary.get("settled_records", 0) for outcome in outcomes.values()
                      if "decoded" in outcome.summary)
        decoded = sum(outcome.summary.get("decoded", 0) for outcome in outcomes.values())
        rate = f", {decoded} of {checked} settled bursts decoded" if checked else ""
        print(f"{run.name}: {run.lines} lines{rate}")
        for channel, outcome in sorted(outcomes.items()):
            print(f"  channel {channel}: {outcome.summary}")
    if failures:
        print(f"{len(failures)} run(s) failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
