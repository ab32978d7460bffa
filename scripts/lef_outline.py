#!/usr/bin/env python3
"""Give the block's abstract its L outline and free the notch for the chip top."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}


def def_outline(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                break
        else:
            sys.exit(f"lef_outline: no DIEAREA in {def_path}")
    if units is None:
        sys.exit(f"lef_outline: no UNITS before DIEAREA in {def_path}")
    points = [(values[i] / units, values[i + 1] / units) for i in range(0, len(values), 2)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points, units


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# the parts of the bounding box outside the die, as rectangles
def cutouts(polygon):
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    strips = []
    for bottom, top in zip(ys, ys[1:]):
        row = []
        for left, right in zip(xs, xs[1:]):
            if inside(((left + right) / 2, (bottom + top) / 2), polygon):
                continue
            if row and row[-1][2] == left:
                row[-1][2] = right
            else:
                row.append([left, bottom, right, top])
        for strip in row:
            below = [s for s in strips if s[0] == strip[0] and s[2] == strip[2] and s[3] == strip[1]]
            if below:
                below[0][3] = strip[3]
            else:
                strips.append(strip)
    return [tuple(strip) for strip in strips]


def strictly_in(point, rectangles):
    x, y = point
    return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in rectangles)


def overlaps(rectangle, rectangles):
    a0, b0, a1, b1 = rectangle
    return any(a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1 for x0, y0, x1, y1 in rectangles)


# layers on which the block's wires or pins enter a cutout, where no cell may stand
def occupied_layers(def_path, units, holes, pin_shapes):
    found = {}
    for layer, rectangle in pin_shapes:
        if overlaps(rectangle, holes):
            found.setdefault(layer, f"pin at {rectangle}")

    section = None
    layer = None
    previous = (0, 0)
    with open(def_path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and strictly_in((int(match[1]) / units, int(match[2]) / units), holes):
                    sys.exit(f"lef_outline: a cell is placed outside the die outline: {line.strip()}")
                continue
            if section is None:
                continue
            # a net's connections come before its wires
            if line.lstrip().startswith("- "):
                layer = None
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in WIRE_KEYWORDS and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                elif token in ("RECT", "POLYGON") and index + 1 < len(tokens) and tokens[index + 1] != "(":
                    layer = tokens[index + 1]
                elif token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    # four numbers are a patch around the last point, which is already checked
                    if layer and len(values) in (2, 3):
                        x = previous[0] if values[0] == "*" else int(values[0]) / units
                        y = previous[1] if values[1] == "*" else int(values[1]) / units
                        previous = (x, y)
                        if strictly_in(previous, holes):
                            found.setdefault(layer, f"wire at {previous}")
                    index = end
                index += 1
    return found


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
    middle_bottom, middle_top = max(y0, g0), min(y1, g1)
    if x0 < h0:
        pieces.append((x0, middle_bottom, h0, middle_top))
    if h1 < x1:
        pieces.append((h1, middle_bottom, x1, middle_top))
    return pieces


# the strip between a pin and the cutout edge that it faces
def approach(pin, hole, reach):
    x0, y0, x1, y1 = pin
    h0, g0, h1, g1 = hole
    if y0 < g1 and g0 < y1:
        if 0 <= h0 - x1 <= reach:
            return (x0, y0, h0, y1)
        if 0 <= x0 - h1 <= reach:
            return (h1, y0, x1, y1)
    if x0 < h1 and h0 < x1:
        if 0 <= g0 - y1 <= reach:
            return (x0, y0, x1, g0)
        if 0 <= y0 - g1 <= reach:
            return (x0, g1, x1, y1)
    return None


def number(value, units):
    digits = len(str(units)) - 1
    return f"{round(value * units) / units:.{digits}f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path, help="LEF abstract as the router wrote it")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF of the block")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reach", type=float, default=1.0,
                        help="largest gap in um between a pin and the cutout edge that it faces")
    args = parser.parse_args()

    polygon, units = def_outline(args.def_path)
    holes = cutouts(polygon)
    lines = args.abstract.read_text().splitlines()

    # pins and obstructions of the abstract
    rect_pattern = re.compile(rf"^\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;")
    pin_shapes = []
    obstruction_start = obstruction_end = None
    layer = None
    for position, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            obstruction_start = position
        elif words[:1] == ["END"] and len(words) == 1 and obstruction_start is not None and obstruction_end is None:
            obstruction_end = position
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif obstruction_start is None and (match := rect_pattern.match(line)):
            pin_shapes.append((layer, tuple(float(value) for value in match.groups())))
    if obstruction_start is None or obstruction_end is None:
        sys.exit(f"lef_outline: no OBS section in {args.abstract}")

    obstructions = {}
    for line in lines[obstruction_start + 1:obstruction_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif match := rect_pattern.match(line):
            obstructions[layer].append(tuple(float(value) for value in match.groups()))
        else:
            sys.exit(f"lef_outline: cannot read obstruction line '{line.strip()}'")

    # a layer with anything of the block in the notch keeps the notch blocked,
    # and so do its neighbours, which the block's vias reach
    occupied = occupied_layers(args.def_path, units, holes, pin_shapes)
    order = list(obstructions)
    kept = set()
    for layer, where in occupied.items():
        print(f"lef_outline: {layer} has a {where} outside the die, its notch stays blocked")
        if layer in order:
            position = order.index(layer)
            kept.update(order[max(position - 1, 0):position + 2])
        kept.add(layer)
    freed = [layer for layer in order if layer not in kept]

    removed = cut = 0
    for layer in freed:
        shapes = []
        for rectangle in obstructions[layer]:
            pieces = [rectangle]
            for hole in holes:
                pieces = [piece for part in pieces for piece in subtract(part, hole)]
            if not pieces:
                removed += 1
            elif pieces != [rectangle]:
                cut += 1
            shapes += pieces
        obstructions[layer] = shapes

    # the abstract grows each pin's wire until it meets the notch obstruction,
    # so a pin set back from the notch edge is covered on its own layer up to
    # that edge. The strip from the pin to the edge is opened again.
    opened = set()
    for layer, pin in pin_shapes:
        if layer not in freed:
            continue
        for hole in holes:
            strip = approach(pin, hole, args.reach)
            if strip is None:
                continue
            shapes = [piece for shape in obstructions[layer] for piece in subtract(shape, strip)]
            if shapes != obstructions[layer]:
                opened.add(pin)
            obstructions[layer] = shapes

    outline = " ".join(f"{number(x, units)} {number(y, units)}" for x, y in polygon)
    body = ["    LAYER OVERLAP ;", f"      POLYGON {outline} ;"]
    for layer, shapes in obstructions.items():
        if not shapes:
            continue
        body.append(f"    LAYER {layer} ;")
        for shape in shapes:
            body.append("      RECT " + " ".join(number(value, units) for value in shape) + " ;")

    note = (f"# generated by scripts/lef_outline.py: outline on OVERLAP from the DEF die area, "
            f"notch freed on {' '.join(freed) or 'no layer'}, {len(opened)} pins opened toward the notch")
    text = [note] + lines[:obstruction_start + 1] + body + lines[obstruction_end:]
    args.out.write_text("\n".join(text) + "\n")

    cutout_text = ", ".join(" ".join(number(value, units) for value in hole) for hole in holes)
    print(f"lef_outline: cutout {cutout_text}")
    print(f"lef_outline: freed {' '.join(freed) or 'nothing'}; {removed} shapes removed, {cut} cut back, "
          f"{len(opened)} pins opened toward the cutout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
