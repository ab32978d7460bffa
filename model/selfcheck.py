"""Self-check of the reference model: python3 -m model.selfcheck"""

import copy
import random
import sys
from pathlib import Path

import numpy as np

from model.svo_model import (
    AZ_A,
    RECORD_BUILD,
    TAPS,
    ChannelConfig,
    PeakSearch,
    convolve,
    id_word,
    parabolic,
    record_port,
    simulate_channel,
    status_lost,
    trellis,
)

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))

import gen_cases  # noqa: E402

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def stripes_of(values, threshold):
    search = PeakSearch(AZ_A, threshold)
    found = []
    for n, value in enumerate(values):
        hit = search.step(n, value)
        if hit:
            found.append(hit)
    return found


def check_peak_search():
    expect(stripes_of([0, 5, 9, 4], 1) == [(2, 2, 9, 5, 4)], "single peak")
    expect(stripes_of([0, 5, 9, 4], 10) == [], "peak under threshold")
    expect(stripes_of([7, 3], 1) == [(0, 0, 7, 0, 3)], "first value rises from zero")
    expect(stripes_of([1, 3, 3, 5, 2], 1) == [(3, 3, 5, 3, 2)], "run restarted by a higher value")
    expect(stripes_of([1, 6, 6, 6, 2, 2, 4, 1], 3) == [(1, 3, 6, 1, 2), (6, 6, 4, 2, 1)], "plateau and later peak")
    expect(stripes_of([2, 2, 2, 1], 1) == [(0, 2, 2, 0, 1)], "plateau from the start")
    expect(stripes_of([1, 4, 4, 9, 9, 9], 1) == [], "run still open at the end")

    expect(parabolic(10, 20, 10, 5, 5) == 0, "symmetric neighbours")
    expect(parabolic(10, 20, 19, 5, 5) == 26, "right neighbour high")
    expect(parabolic(19, 20, 10, 5, 5) == -26, "left neighbour high")
    expect(parabolic(0, 3, 1, 5, 5) == 6, "truncated towards zero")
    expect(parabolic(0, 65535, 0, 5, 8) == 96, "plateau of four")
    expect(parabolic(65535, 65535, 65535, 5, 6) == 32, "plateau skips the divider")


def check_trellis():
    generator = random.Random(7)
    for _ in range(200):
        bits = [generator.randrange(2) for _ in range(generator.randrange(0, 9))]
        metrics = [generator.randrange(200, 3000) * (1 if symbol else -1) for symbol in convolve(bits)]
        word, count = trellis(metrics)
        expect(count == len(bits), "trellis bit count")
        expect(word == sum(bit << index for index, bit in enumerate(bits)), f"trellis decode {bits}")
    expect(trellis([100, -100, 50])[1] == 1, "odd metric count")
    bits = [1, 0, 0, 1, 1, 0, 1, 0]
    shifted = [(900 if symbol else -900) + 1200 for symbol in convolve(bits)]
    expect(trellis(shifted, 1200)[0] == 0b01011001, "bias taken off every metric")
    expect(trellis(shifted)[0] != 0b01011001, "bias matters")
    expect(trellis([0] * 16) == (0, 8), "all ties decide zeros")
    expect(trellis([1000] * 20)[1] == 8, "at most eight bits")


def check_registers():
    config = gen_cases.servo_config(gen_cases.Tape(), bias=-300, win_len=700)
    config.peak_thresh, config.sync_thresh = 0x1234, 0xFEDC
    back = ChannelConfig.from_registers(config.registers(2), 2, len(config.templates))
    expect(back == config, "configuration through the registers")
    expect(back.window == 512 and ChannelConfig(win_len=1).window == 2, "window length limits")
    expect(id_word(3) == 0x53560203 and id_word(8, revision=1) == 0x53560108, "ID word")
    expect(status_lost([True, False, False, True]) == 0x2400 and status_lost([True] * 4, revision=1) == 0,
           "REC_LOST in STATUS")


def check_input_stage():
    config = gen_cases.servo_config(gen_cases.Tape(), peak_thresh=0xFFFF, sync_thresh=0xFFFF)
    trace = {}
    result = simulate_channel(config, [40] * 3000, [1] * 3000, trace=trace)
    expect(result.samples == 3000, "every sample accepted")
    expect(trace["metric"][-1][0] <= (3 * 4 * 31) >> config.scale, "dc removed to one LSB")

    step = copy.copy(config)
    step.nom_step = 0x8000
    result = simulate_channel(step, [0] * 1000, [1] * 1000)
    expect(len(result.interp_cycle) == 500, "half step strobes every other sample")
    result = simulate_channel(step, [0] * 1000, [1, 0] * 500)
    expect(len(result.interp_cycle) == 250 and result.samples == 500, "strobes follow accepted samples")


def fullscale_channel(correlators):
    """Isolated sync stripes of full-scale chips, for a correlator count.

    Every correlator matches the reference or the cross stripe, and SCALE
    and LEAK take the accumulated peak to about twice full scale.
    """
    gen_cases.configure(correlators)
    tape = gen_cases.Tape(amplitude=127.0, cross_chips=40.0, phase_chips=9.0, seed=900, data=False)
    templates, roles = gen_cases.sync_set(correlators)
    scale, leak = (0, 3) if correlators < 4 else (1, 2)
    config = gen_cases.servo_config(tape, commanded=1.0, scale=scale, leak=leak, roles=roles, templates=templates)
    spec = gen_cases.Channel(tape, config, marker="reference", marker_record=8, expect_saturation=True,
                             check_bits=False, error_tolerance=96, step_tolerance=80)
    return gen_cases.Run(f"full scale at {correlators} correlators", gen_cases.frames_to_lines(22.4), {0: spec})


def check_fullscale(correlators):
    run = fullscale_channel(correlators)
    name = run.name
    try:
        outcome = gen_cases.run_channel(run, 0, run.channels[0])
        gen_cases.check_channel(run, outcome)
        gen_cases.check_latency(run, outcome)
    except gen_cases.CheckFailed as failure:
        expect(False, str(failure))
        return
    result = outcome.result

    expect(result.sat_count > 0, f"{name}: no saturating update")
    plateaus = [stripe for stripe in result.stripes if stripe.end > stripe.start]
    for stripe in result.stripes:
        if stripe.end > stripe.start:
            expect(stripe.frac == 32 * (stripe.end - stripe.start), f"{name}: plateau offset")
        else:
            expect(2 * stripe.peak - stripe.left - stripe.right > 0, f"{name}: zero denominator on a single peak")
    saturated_references = [s for s in result.stripes if s.kind == "reference" and s.peak == 0xFFFF]
    expect(saturated_references, f"{name}: no saturated reference peak")
    expect(any(record.saturated for record in result.records), f"{name}: no record marked saturated")

    quiet = simulate_channel(
        scaled(outcome.spec.config),
        outcome.data,
        outcome.valid,
        0,
    )
    expect(quiet.sat_count == 0, f"{name}: saturates with SCALE 7")
    summary = outcome.summary
    print(
        f"{name}: amplitude {outcome.spec.tape.amplitude:.0f}, {len(result.stripes)} stripes, "
        f"{len(plateaus)} plateaus, {len(saturated_references)} saturated references, "
        f"{len(result.records)} records, position error {summary['position_error']}, "
        f"period error {summary['period_error']}, SAT_COUNT {result.sat_count}"
    )


def scaled(config):
    quiet = copy.copy(config)
    quiet.scale = 7
    return quiet


def check_servo(correlators):
    """Servo traffic with data at a correlator count, through the generator's own checks."""
    gen_cases.configure(correlators)
    tape = gen_cases.Tape(speed=1.0002, wobble=0.0002, cross_chips=gen_cases.LAYOUT.crosses[0], phase_chips=37.5,
                          seed=100)
    config = gen_cases.servo_config(tape, commanded=1.0)
    run = gen_cases.Run(f"servo at {correlators} correlators", gen_cases.frames_to_lines(20.4),
                        {0: gen_cases.Channel(tape, config, marker="reference", marker_record=6)})
    try:
        outcome = gen_cases.run_channel(run, 0, run.channels[0])
        gen_cases.check_channel(run, outcome)
        gen_cases.check_latency(run, outcome)
    except gen_cases.CheckFailed as failure:
        expect(False, str(failure))
        return
    summary = outcome.summary
    expect(len(config.templates) == correlators, f"{run.name}: {len(config.templates)} correlators programmed")
    expect(outcome.result.build_drops == 0 and outcome.result.loop_skips == 0, f"{run.name}: records lost")
    expect(not outcome.result.lost(), f"{run.name}: REC_LOST without a loss")
    print(
        f"{run.name}: {gen_cases.LAYOUT.data_bits} bits per burst, {summary['decoded']} of "
        f"{summary['settled_records']} bursts decoded, BIAS {config.bias}, margins {summary['margins']}, "
        f"position error {summary['position_error']}, latencies {summary['latency']}"
    )


def sync_traffic(correlators, blank_frame=None, frames=12):
    """Sync stripes only, with the reference of one frame left out."""
    gen_cases.configure(correlators)
    tape = gen_cases.Tape(cross_chips=60.0, seed=970, data=False)
    lines = gen_cases.frames_to_lines(frames)
    samples, position, _ = gen_cases.synthesize(tape, lines)
    if blank_frame is not None:
        start = blank_frame * gen_cases.FRAME_CHIPS + gen_cases.REFERENCE_END - TAPS
        low, high = np.searchsorted(position, (start - 1.0, start + TAPS + 1.0))
        samples[low:high] = [round(tape.dc)] * (high - low)
    templates, roles = gen_cases.sync_set(correlators)
    config = gen_cases.servo_config(tape, commanded=1.0, leak=0, templates=templates, roles=roles,
                                    peak_thresh=0xFFFF, sync_thresh=0xFFFF)
    trace = {}
    simulate_channel(config, samples, [1] * lines, trace=trace)
    strongest = max(value for value, _ in trace["u"])
    config.peak_thresh = config.sync_thresh = strongest * 6 // 10
    return config, samples


def check_missed_reference(correlators):
    """A burst of two frames leaves the step and phase alone but still gives a record."""
    config, samples = sync_traffic(correlators, blank_frame=6)
    result = simulate_channel(config, samples, [1] * len(samples))
    name = f"missed reference at {correlators} correlators"
    long = [index for index, record in enumerate(result.records) if record.same >= 96 * config.window]
    expect(len(long) == 1 and result.loop_skips == 1, f"{name}: {len(long)} long bursts, {result.loop_skips} skips")
    if len(long) != 1 or long[0] == 0:
        return
    record, before = result.records[long[0]], result.records[long[0] - 1]
    expect(record.step == before.step, f"{name}: step moved from {before.step} to {record.step}")
    expect(record.error == 32767, f"{name}: period error {record.error}")
    expect(record.decided not in result.update_edges, f"{name}: phase update after the long burst")
    expect(all(r.decided in result.update_edges for r in result.records if r is not record),
           f"{name}: other references without a phase update")
    print(f"{name}: {len(result.records)} records, burst {long[0]} of {record.same / 64 / config.window:.2f} "
          f"windows keeps step {record.step}")


def check_record_build():
    """References closer than the record build time make no record and count in REC_DROPS."""
    config, samples = sync_traffic(3)
    config.win_len = 16
    config.peak_thresh = config.sync_thresh = config.peak_thresh // 3
    result = simulate_channel(config, samples, [1] * len(samples))
    references = [stripe for stripe in result.stripes if stripe.kind == "reference"]
    cycles = [record.cycle for record in result.records]
    expect(result.build_drops > 0, "dense references: none dropped")
    expect(len(result.records) + result.build_drops == len(references) - 1, "dense references: records and drops")
    expect(all(b - a >= RECORD_BUILD for a, b in zip(cycles, cycles[1:])), "dense references: records too close")
    expect(result.counts() & 0xFF == min(result.build_drops, 255), "dense references: REC_DROPS")
    expect(result.lost(), "dense references: REC_LOST")
    print(f"dense references: {len(references)} references, {len(result.records)} records, "
          f"{result.build_drops} dropped while a record was built")


def check_record_loss_flags():
    """REC_LOST follows every discarded record, also past REC_DROPS of 255, and nothing else."""
    completions = [(10 * index, 1, index) for index in range(300)]
    lost = [False] * 4
    delivered, drops, _, _ = record_port(completions, lambda cycle: False, 3000, lost)
    expect(drops == [0, 255, 0, 0] and lost == [False, True, False, False], "stalled port: REC_DROPS and REC_LOST")
    lost = [False] * 4
    delivered, drops, _, _ = record_port(completions, lambda cycle: True, 3000, lost)
    expect(len(delivered) == 300 and not any(drops) and not any(lost), "ready port: no loss")


def main():
    check_peak_search()
    check_trellis()
    check_registers()
    check_input_stage()
    check_record_build()
    check_record_loss_flags()
    for correlators in (3, 6, 8):
        check_fullscale(correlators)
        check_servo(correlators)
        check_missed_reference(correlators)
    if failures:
        print(f"model self-check: {len(failures)} failure(s)")
        return 1
    print("model self-check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
