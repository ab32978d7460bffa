#!/usr/bin/env python3
"""Hold the hand-off timing views and constraints to the routed block."""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CLOCKS = ("smp_clk", "fab_clk")

# ports that the flat block times and a top with the view does not match, with the reason
NOT_IN_VIEW = {
    ("func", "smp_rst_n"): "an asynchronous input bounded by set_max_delay, with no budget at the top",
    ("shift", "scan_*"): "a budget on both clocks, so the bounds between the clocks, which the view leaves out, set its slack",
    ("shift", "*_rst_n"): "a budget on both clocks, so the bounds between the clocks, which the view leaves out, set its slack",
}


def left_out(mode, port):
    return any(mode == left_mode and fnmatch(port, pattern) for left_mode, pattern in NOT_IN_VIEW)

# the hand-off constraints must give the flat slacks of the project's own
READBACK_TOLERANCE = 0.001

# The views hold nominal delays, which a top derates as a whole with the block's instance,
# where sign-off derates the clock tree and the data paths inside the block apart and
# counts each budget from the late arrival of its reference register for setup and the
# early one for hold. Launch and capture can each be off by the derate on the clock's
# insertion delay, so the tolerance is twice that share of the insertion delay that the
# view gives, plus a fixed part for the table lookup and the lumped load at each pin.
DERATE = 0.05
LOOKUP_TOLERANCE = 0.020


def read_slacks(path):
    if not path.is_file():
        sys.exit(f"check_views: missing {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 4 or words[1] not in ("input", "output"):
            sys.exit(f"check_views: {path}:{number}: cannot read {line!r}")
        port, direction, setup, hold = words
        try:
            slacks[port] = (direction, *(None if value == "none" else float(value) for value in (setup, hold)))
        except ValueError:
            sys.exit(f"check_views: {path}:{number}: cannot read {line!r}")
    if not slacks:
        sys.exit(f"check_views: no ports in {path}")
    return slacks


def read_log_section(path, start, end):
    if not path.is_file():
        sys.exit(f"check_views: missing {path}")
    text = path.read_text()
    if start not in text or end not in text:
        sys.exit(f"check_views: {path} does not show the constraints being read")
    return text[text.index(start):text.index(end)]


def pin_groups(text):
    """{pin: {(related pin, timing type): [values]}} of the one cell of a view."""
    groups = {}
    for block in re.split(r'\n    pin\("', text)[1:]:
        name = block.split('"', 1)[0]
        arcs = groups.setdefault(name, {})
        for timing in block.split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+);", timing)
            related = re.search(r'related_pin : "(\w+)";', timing)
            values = [float(value) for table in re.findall(r'values\(([^;]*)\);', timing)
                      for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table)]
            if kind:
                key = (related.group(1) if related else "", kind.group(1))
                arcs.setdefault(key, []).extend(values)
    return groups


def check_view_features(views, mode, flat, failures):
    groups = {corner: pin_groups((views / f"chert_svo_{mode}_{corner}.lib").read_text()) for corner in CORNERS}
    for corner, pins in groups.items():
        for clock in CLOCKS:
            arcs = pins.get(clock, {})
            early = arcs.get(("", "min_clock_tree_path"), [])
            late = arcs.get(("", "max_clock_tree_path"), [])
            if not early or not late or len(early) != len(late) or any(a > b for a, b in zip(early, late)):
                failures.append(f"{mode} {corner}: {clock} has no min and max clock tree path in order")
        for port, (direction, setup, hold) in flat.items():
            if direction != "input" or left_out(mode, port):
                continue
            arcs = pins.get(port, {})
            kinds = {kind for _, kind in arcs}
            if setup is not None and "setup_rising" not in kinds:
                failures.append(f"{mode} {corner}: input {port} has no setup arc")
            if hold is not None and "hold_rising" not in kinds:
                failures.append(f"{mode} {corner}: input {port} has no hold arc")
            for (_, kind), values in arcs.items():
                if corner == "fast" and kind == "hold_rising" and any(abs(value) > 1.0 for value in values):
                    failures.append(f"{mode} {corner}: hold of {port} reaches {max(values, key=abs):.3f} ns")

    # every clock-to-output arc of the fast view must be faster than the slow view's
    for port, arcs in groups["fast"].items():
        for key, values in arcs.items():
            if key[1] != "rising_edge":
                continue
            slow = groups["slow"].get(port, {}).get(key)
            if not slow or max(values) >= max(slow):
                failures.append(f"{mode}: fast clock-to-output of {port} is not below the slow one")


def insertion(log, clock):
    match = re.search(rf"view trial: {clock} insertion ([0-9.]+) ns", log)
    if not match:
        sys.exit(f"check_views: the view trial log gives no insertion delay for {clock}")
    return float(match.group(1))


def clock_of(mode, port):
    """The clock of a port's budget, or None where shift gives it both."""
    if mode == "shift" and port.startswith(("scan_", "smp_rst_n", "fab_rst_n")):
        return None
    if port.startswith(("ahb_", "fab_")):
        return "fab_clk"
    return "smp_clk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--work", required=True, type=Path, help="folder of the slack tables and logs")
    parser.add_argument("--table", type=Path, help="write the comparison here, as tab-separated lines")
    args = parser.parse_args()

    failures = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = read_slacks(args.work / f"flat_{mode}_{corner}.tsv")
            readback = read_slacks(args.work / f"readback_{mode}_{corner}.tsv")
            view = read_slacks(args.work / f"view_{mode}_{corner}.tsv")
            trial_log = (args.work / f"view_{mode}_{corner}.log").read_text()
            shares = {clock: 2 * DERATE * insertion(trial_log, clock) + LOOKUP_TOLERANCE for clock in CLOCKS}

            # hand-off constraints against the project's own
            for port, (direction, setup, hold) in flat.items():
                if readback.get(port, (direction, None, None))[1:] == (None, None) and (setup, hold) != (None, None):
                    failures.append(f"{mode} {corner}: {port} is not timed with the hand-off constraints")
                    continue
                for side, ours, theirs in (("setup", setup, readback[port][1]), ("hold", hold, readback[port][2])):
                    if (ours is None) != (theirs is None) or ours is not None and abs(ours - theirs) > READBACK_TOLERANCE:
                        failures.append(f"{mode} {corner}: {side} of {port} is {theirs} with the hand-off constraints, {ours} without")

            # the view in a top against the routed block
            worst = {}
            for port, (direction, setup, hold) in sorted(flat.items()):
                if (setup, hold) == (None, None) or left_out(mode, port):
                    continue
                if port not in view:
                    failures.append(f"{mode} {corner}: {port} is missing from the view trial")
                    continue
                clock = clock_of(mode, port)
                tolerance = max(shares.values()) if clock is None else shares[clock]
                for side, ours, theirs in (("setup", setup, view[port][1]), ("hold", hold, view[port][2])):
                    if ours is None:
                        continue
                    if theirs is None:
                        failures.append(f"{mode} {corner}: {side} of {port} is not timed through the view")
                        continue
                    difference = theirs - ours
                    if abs(difference) > tolerance:
                        failures.append(f"{mode} {corner}: {side} of {port} is {theirs:.3f} ns through the view, "
                                        f"{ours:.3f} ns flat, beyond {tolerance:.3f} ns")
                    rows.append((mode, corner, port, direction, side, ours, theirs, difference, tolerance))
                    key = (direction, side)
                    if key not in worst or ours < worst[key][1]:
                        worst[key] = (port, ours, theirs)
            for (direction, side), (port, ours, theirs) in sorted(worst.items()):
                print(f"{mode} {corner} {direction} {side}: worst {port} {ours:.3f} ns flat, {theirs:.3f} ns through the view")

            # the hand-off constraints are read without a word from the timer
            section = read_log_section(args.work / f"readback_{mode}.log", "flat slack: reading", "flat slack: constraints read")
            for line in section.splitlines():
                if "WARNING" in line or "ERROR" in line:
                    failures.append(f"{mode}: reading the hand-off constraints: {line.strip()}")
            if "flat slack: sign-off helper absent" not in (args.work / f"readback_{mode}.log").read_text():
                failures.append(f"{mode}: the sign-off helper was loaded with the hand-off constraints")

        check_view_features(args.views, mode, flat, failures)

    if args.table:
        with open(args.table, "w") as table:
            for row in rows:
                table.write("\t".join(f"{value:.4f}" if isinstance(value, float) else value for value in row) + "\n")

    largest = max(rows, key=lambda row: abs(row[7]) / row[8]) if rows else None
    if largest:
        print(f"largest difference: {largest[0]} {largest[1]} {largest[4]} of {largest[2]}, "
              f"{largest[7]:+.3f} ns against {largest[8]:.3f} ns allowed")
    for failure in sorted(set(failures)):
        print(f"FAIL {failure}")
    print(f"check views: {len(rows)} port slacks compared, {len(set(failures))} failures")
    sys.exit(1 if failures or not rows else 0)


if __name__ == "__main__":
    main()
