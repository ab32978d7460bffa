#!/usr/bin/env python3
"""Fail if the withdrawn two-port 512x32 SRAM appears in a netlist or a GDS."""

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_512x32"
NETLIST = (".v", ".vg", ".sv")
LAYOUT = (".gds", ".gds2")


def kind(path):
    name = path.name[:-3] if path.name.endswith(".gz") else path.name
    if name.endswith(NETLIST):
        return "netlist"
    if name.endswith(LAYOUT):
        return "layout"
    return None


def collect(arguments):
    files, errors = [], []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            files += sorted(p for p in path.rglob("*") if p.is_file() and kind(p))
        elif path.is_file():
            if kind(path):
                files.append(path)
            else:
                errors.append(f"{path}: neither a netlist nor a GDS")
        else:
            errors.append(f"{path}: not found")
    return files, errors


def open_text(path):
    if path.name.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def check_netlist(path):
    hits = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if WITHDRAWN in line:
                hits.append(f"{path}:{number}: {line.strip()[:160]}")
    return hits


def check_layout(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    if layout.cells() == 0:
        raise ValueError("no cells")
    return [f"{path}: cell {cell.name}" for cell in layout.each_cell() if WITHDRAWN in cell.name]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", nargs="+", help="netlists, GDS files or folders holding them")
    args = parser.parse_args()

    # a file that can't be read, or a run with nothing to read, fails as well
    files, errors = collect(args.paths)
    if not files and not errors:
        errors.append("no netlist or GDS found in " + " ".join(args.paths))

    hits = []
    for path in files:
        try:
            hits += check_netlist(path) if kind(path) == "netlist" else check_layout(path)
        except Exception as error:
            errors.append(f"{path}: can't be read ({error})")

    for line in errors:
        print(f"check_withdrawn: {line}", file=sys.stderr)
    for line in hits:
        print(f"check_withdrawn: {line}", file=sys.stderr)
    if errors or hits:
        print(f"check_withdrawn: FAIL, {len(hits)} use(s) of {WITHDRAWN}, {len(errors)} error(s) in {len(files)} file(s)")
        return 1
    print(f"check_withdrawn: PASS, no {WITHDRAWN} in {len(files)} file(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
