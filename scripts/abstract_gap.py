#!/usr/bin/env python3
"""Copy a block abstract with the obstruction of one layer cut back from a rectangle."""

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def subtract(rectangle, hole):
    x0, y0, x1, y1 = rectangle
    h0, g0, h1, g1 = hole
    if not (x0 < h1 and h0 < x1 and y0 < g1 and g0 < y1):
        return [rectangle]
    pieces = []
    if y0 < g0:
        pieces.append((x0, y0, x1, g0))
    if g1 < y1:
        pieces.append((x0, g1, x1, y1))
    bottom, top = max(y0, g0), min(y1, g1)
    if x0 < h0:
        pieces.append((x0, bottom, h0, top))
    if h1 < x1:
        pieces.append((h1, bottom, x1, top))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--rect", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="rectangle in um in the macro's own coordinates")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    hole = tuple(args.rect)
    text = [f"# copy of {args.abstract.name} with the {args.layer} obstruction cut back from "
            f"{' '.join(f'{value:g}' for value in hole)}, written by scripts/abstract_gap.py"]
    inside = False
    layer = None
    cut = 0
    for line in args.abstract.read_text().splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and layer == args.layer and (match := RECT.match(line)):
            rectangle = tuple(float(value) for value in match.groups()[1:])
            pieces = subtract(rectangle, hole)
            if pieces != [rectangle]:
                cut += 1
            text += [match[1] + "RECT " + " ".join(f"{value:g}" for value in piece) + " ;" for piece in pieces]
            continue
        text.append(line)

    if cut == 0:
        sys.exit(f"abstract_gap: no {args.layer} obstruction meets the rectangle")
    args.out.write_text("\n".join(text) + "\n")
    print(f"abstract_gap: {cut} {args.layer} obstructions cut back, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
