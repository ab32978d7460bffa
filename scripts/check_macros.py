#!/usr/bin/env python3
"""Count the SRAM macros that a netlist or a GDS holds against the part's plan."""

import argparse
import re
import sys
from pathlib import Path

NETLIST = (".v", ".vg")
LAYOUT = (".gds", ".gds2")
SRAM = re.compile(r"\bRM_IHPSG13_\w+")


def parse_counts(items):
    counts = {}
    for item in items:
        name, _, count = item.partition("=")
        if not name or not count.isdigit():
            raise argparse.ArgumentTypeError(f"{item}: expected NAME=COUNT")
        counts[name] = int(count)
    return counts


def netlist_counts(path):
    # an instance line starts with its master's name, then the instance's
    counts = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and SRAM.fullmatch(words[0]):
            counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


def layout_counts(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    # placements of each SRAM cell below the top, through any level of cells
    counts = {}
    pending = [(tops[0], 1)]
    while pending:
        cell, times = pending.pop()
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            placed = times * instance.size()
            if SRAM.fullmatch(child.name):
                counts[child.name] = counts.get(child.name, 0) + placed
            else:
                pending.append((child, placed))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--expect", action="append", required=True, metavar="NAME=COUNT",
                        help="a macro that the part holds, by master name")
    parser.add_argument("--forbid", action="append", default=[], metavar="PREFIX",
                        help="macros that the part must not hold, by name prefix")
    parser.add_argument("paths", nargs="+", help="netlists and GDS files")
    args = parser.parse_args()
    expected = parse_counts(args.expect)

    misses = []
    for path in args.paths:
        suffix = Path(path).suffix
        try:
            if suffix in NETLIST:
                counts = netlist_counts(path)
            elif suffix in LAYOUT:
                counts = layout_counts(path)
            else:
                raise ValueError("neither a netlist nor a GDS")
        except Exception as error:
            misses.append(f"{path}: can't be read ({error})")
            continue
        found = ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "no macros"
        print(f"check_macros: {path}: {found}")
        for name, count in expected.items():
            if counts.get(name, 0) != count:
                misses.append(f"{path}: {counts.get(name, 0)} {name}, expected {count}")
        for name, count in counts.items():
            if any(name.startswith(prefix) for prefix in args.forbid):
                misses.append(f"{path}: {count} {name}, which the part must not hold")
            elif name not in expected:
                misses.append(f"{path}: {count} {name}, which the plan does not list")

    for line in misses:
        print(f"check_macros: {line}", file=sys.stderr)
    if misses:
        print(f"check_macros: FAIL, {len(misses)} miss(es) in {len(args.paths)} file(s)")
        return 1
    print(f"check_macros: PASS, {len(args.paths)} file(s) hold the planned macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
