#!/usr/bin/env python3
"""Group the sample clock paths of a JSON timing report by endpoint register and split the
worst path of each group into clock to output, logic, repair buffers, wire, setup and skew."""

import argparse
import json
import re
import sys
from collections import defaultdict

# instance names that the timing and hold repair give to its buffers
REPAIR_PREFIXES = ("rebuffer", "fanout", "hold", "load_slew", "max_cap", "input", "output", "split", "wire")

CHANNEL = re.compile(r"g_channel\[(\d+)\]\.")


def read_report(path):
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"endpoint split: {path} holds no report")
    checks = json.loads(text[start:]).get("checks")
    if checks is None:
        sys.exit(f"endpoint split: {path} has no list of checks")
    return checks


def group_name(endpoint):
    """Register or port name without channel, bit and cell suffix."""
    instance, _, pin = endpoint.rpartition("/")
    if not instance:
        return re.sub(r"\[\d+\]$", "", endpoint), None
    channel = CHANNEL.search(instance)
    name = CHANNEL.sub("", instance)
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"\.u_macro$", "", name)
    if pin not in ("D", "SCD"):
        name += "/" + re.sub(r"\[\d+\]$", "", pin)
    return name, channel.group(1) if channel else None


def split(check):
    launch = check["source_clock_path"][-1]["arrival"]
    capture = check["target_clock_path"][-1]["arrival"]
    points = check["source_path"]
    parts = defaultdict(float)
    parts["clock to output"] = points[0]["arrival"] - launch
    repair_count = 0
    for before, after in zip(points, points[1:]):
        delay = after["arrival"] - before["arrival"]
        if before["instance"] == after["instance"] and before["instance"]:
            if before["instance"].startswith(REPAIR_PREFIXES):
                parts["repair buffers"] += delay
                repair_count += 1
            else:
                parts["logic"] += delay
        else:
            parts["wire"] += delay
    parts["setup"] = check["margin"]
    parts["skew"] = capture + check["crpr"] - launch
    cells = sum(1 for before, after in zip(points, points[1:]) if before["instance"] == after["instance"] and before["instance"])
    return parts, cells, repair_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--slack", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    checks = read_report(args.report)
    groups = defaultdict(list)
    for check in checks:
        if check.get("path_type") != "max" or check.get("path_group") != "smp_clk":
            sys.exit(f"endpoint split: unexpected path {check.get('endpoint')}")
        name, channel = group_name(check["endpoint"])
        groups[name].append((check["slack"], channel, check))

    columns = ["clock to output", "logic", "repair buffers", "wire", "setup", "skew"]
    lines = [f"endpoint split: {len(checks)} sample clock endpoints below {args.slack:.3f} ns in {len(groups)} groups",
             "group\tendpoints\tchannels\tworst_ns\tstartpoint\tcells\trepair_cells\t"
             + "\t".join(c.replace(" ", "_") + "_ns" for c in columns)]
    for name, members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])):
        members.sort(key=lambda m: m[0])
        slack, _, worst = members[0]
        channels = ",".join(sorted({m[1] for m in members if m[1] is not None})) or "-"
        parts, cells, repair_count = split(worst)
        start_name, _ = group_name(worst["startpoint"])
        lines.append(f"{name}\t{len(members)}\t{channels}\t{slack * 1e9:.3f}\t{start_name}\t{cells}\t{repair_count}\t"
                     + "\t".join(f"{parts[c] * 1e9:.3f}" for c in columns))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[1:40]))


if __name__ == "__main__":
    main()
