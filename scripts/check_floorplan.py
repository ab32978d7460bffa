#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CHANNEL_INDEX = re.compile(r"chan[a-z_]*\\?\[?(\d+)", re.IGNORECASE)
BANK_INDEX = re.compile(r"u_bank([01])")
ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "E": "R270", "W": "R90",
                "FE": "MX90", "FW": "MY90"}


class Failed(Exception):
    pass


def read_settings(path):
    names = ["tech_lef", "cell_lef", "macro_lefs", "history_master", "accumulator_master",
             "die_side", "die_grid", "core_margin_x", "core_margin_y", "site_width",
             "row_height", "outline_limit_um2", "utilization_floor",
             "utilization_ceiling", "notch_layers", "notch_clearance", "signal_layers",
             "clock_layers", "scan_twins", "acc_channel_height", "history_channel_height",
             "macro_stack_gap", "pins_west", "pins_south", "pins_notch_west",
             "pins_notch_south", "sample_clock_port", "pin_corner_clearance",
             "notch_pin_inset"]
    script = f"source {{{path}}}\n" + "".join(
        f"puts \"{name}\\x1e[join ${name} \\x1f]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failed(f"settings: tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.split("\n"):
        name, _, value = line.partition("\x1e")
        if name:
            settings[name] = value.split("\x1f") if value else []
    missing = [name for name in names if name not in settings]
    if missing:
        raise Failed(f"settings: {', '.join(missing)} not set in {path}")
    return settings


def scalar(settings, name):
    return float(settings[name][0])


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set(),
              "special_boxes": [], "net_layers": set()}
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                design["components"][words[1]] = (words[2], place)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"shapes": [], "place": None}
                    design["pins"][words[1]] = pin
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    pin["shapes"].append((layer.group(1), *[int(layer.group(i)) for i in range(2, 6)]))
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    pin["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
            elif section == "BLOCKAGES" and words[0] == "-":
                numbers = [int(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for n in n]
                kind = words[2] if words[1] == "LAYER" else words[1]
                design["blockages"].append((kind, numbers))
            elif section == "SPECIALNETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", line):
                    design["special_layers"].add(layer)
                shape = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*)", line)
                if shape:
                    x0, y0 = int(shape.group(3)), int(shape.group(4))
                    x1 = x0 if shape.group(5) == "*" else int(shape.group(5))
                    y1 = y0 if shape.group(6) == "*" else int(shape.group(6))
                    half = int(shape.group(2)) // 2
                    design["special_boxes"].append((shape.group(1), min(x0, x1) - half, min(y0, y1) - half,
                                                    max(x0, x1) + half, max(y0, y1) + half))
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", line):
                    design["net_layers"].add(layer)
    for key in ("dbu", "die"):
        if key not in design:
            raise Failed(f"def: no {key.upper()} in {path}")
    return design


def pin_box(box, orient, x, y):
    x0, y0, x1, y1 = box
    corners = {
        "N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)],
        "W": [(-y0, x0), (-y1, x1)], "E": [(y0, -x0), (y1, -x1)],
        "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
        "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)],
    }[orient]
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return min(xs), min(ys), max(xs), max(ys)


def expand_ports(patterns, ports):
    names = []
    for pattern in patterns:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if bus:
            msb, lsb = int(bus.group(2)), int(bus.group(3))
            names += [f"{bus.group(1)}[{bit}]" for bit in range(lsb, msb + 1)]
        else:
            names += [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
    return names


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, condition, group, text):
        print(f"{'PASS' if condition else 'FAIL'} {group}: {text}")
        if not condition:
            self.misses.append(f"{group}: {text}")


def check(def_path, settings_path):
    settings = read_settings(settings_path)
    design = read_def(def_path)
    lefs = [settings["tech_lef"][0], settings["cell_lef"][0]] + settings["macro_lefs"]
    sizes, classes = read_lef_sizes(lefs)
    checker = Checker()
    dbu = design["dbu"]

    # outline
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    side = xs[-1]
    half = side // 2
    l_shape = {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}
    checker.expect(set(die) == l_shape and xs[0] == 0 and ys[-1] == side, "outline",
                   f"die is the L of a {side / dbu:.2f} um square without its northeast quarter")
    grid = round(scalar(settings, "die_grid") * dbu)
    checker.expect(side % grid == 0, "outline", f"side is a multiple of {grid / dbu} um")
    if settings["die_side"]:
        checker.expect(side == round(scalar(settings, "die_side") * dbu), "outline",
                       f"side matches the frozen die_side {settings['die_side'][0]} um")
    outline_area = 0.75 * (side / dbu) ** 2
    checker.expect(outline_area <= scalar(settings, "outline_limit_um2"), "outline",
                   f"L outline {outline_area / 1e6:.3f} mm2 within {scalar(settings, 'outline_limit_um2') / 1e6:.3f} mm2")

    # utilization on the L core
    margin_x = round(scalar(settings, "core_margin_x") * dbu)
    margin_y = round(scalar(settings, "core_margin_y") * dbu)
    core = (margin_x, margin_y, side - margin_x, side - margin_y)
    core_area = ((side - 2 * margin_x) * (side - 2 * margin_y) - half * half) / dbu ** 2
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        kind = classes.get(master, "")
        if "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind or re.search(r"fill|decap", master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    checker.expect(not unknown, "utilization", f"every master has a LEF size ({', '.join(sorted(unknown)) or 'none missing'})")
    utilization = (cell_area + macro_area) / core_area
    floor = scalar(settings, "utilization_floor")
    ceiling = scalar(settings, "utilization_ceiling")
    checker.expect(floor <= utilization <= ceiling, "utilization",
                   f"{100 * utilization:.1f}% of the L core ({cell_area / 1e6:.3f} mm2 cells, "
                   f"{macro_area / 1e6:.3f} mm2 macros, {core_area / 1e6:.3f} mm2 core) within "
                   f"{100 * floor:.0f}% to {100 * ceiling:.0f}%")

    # notch keep-out
    def in_notch(x0, y0, x1, y1):
        return x1 > half and y1 > half and x0 < side and y0 < side

    placed_in_notch = []
    unplaced = []
    for name, (master, place) in design["components"].items():
        if place is None:
            unplaced.append(name)
            continue
        width, height = (round(v * dbu) for v in sizes.get(master, (0, 0)))
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if in_notch(place[0], place[1], place[0] + width, place[1] + height):
            placed_in_notch.append(name)
    checker.expect(not unplaced, "notch", f"every instance placed ({len(unplaced)} unplaced)")
    checker.expect(not placed_in_notch, "notch",
                   f"no instance in the notch ({', '.join(placed_in_notch[:5]) or 'none'})")
    covering = {kind for kind, box in design["blockages"]
                if len(box) == 4 and box[0] <= half + round(scalar(settings, "notch_clearance") * dbu)
                and box[1] <= half + round(scalar(settings, "notch_clearance") * dbu)
                and box[2] >= side and box[3] >= side}
    checker.expect("PLACEMENT" in covering, "notch", "placement blockage covers the notch")
    uncovered = [layer for layer in settings["notch_layers"] if layer not in covering]
    checker.expect(not uncovered, "notch",
                   f"routing blockage covers the notch on every layer (missing: {', '.join(uncovered) or 'none'})")
    special_in_notch = [box for box in design["special_boxes"] if in_notch(*box[1:])]
    checker.expect(not special_in_notch, "notch", f"no supply wire in the notch ({len(special_in_notch)} found)")

    # macro columns
    history_master = settings["history_master"][0]
    accumulator_master = settings["accumulator_master"][0]
    macros = {}
    for name, (master, place) in design["components"].items():
        if master not in (history_master, accumulator_master) or place is None:
            continue
        match = CHANNEL_INDEX.search(name)
        bank = BANK_INDEX.search(name)
        if not match or (master == accumulator_master and not bank):
            checker.expect(False, "macros", f"{name} has no channel or bank index")
            continue
        width, height = (round(v * dbu) for v in sizes[master])
        box = (place[0], place[1], place[0] + width, place[1] + height)
        role = "history" if master == history_master else f"bank{bank.group(1)}"
        key = (int(match.group(1)), role)
        checker.expect(key not in macros, "macros", f"one {role} macro in channel {key[0]}")
        macros[key] = (name, box, ORIENTATIONS.get(place[2], place[2]))
    wanted_keys = {(channel, role) for channel in range(4) for role in ("bank0", "bank1", "history")}
    checker.expect(set(macros) == wanted_keys, "macros",
                   f"channels 0 to 3 each have a history and banks 0 and 1 ({len(macros)} macros found)")
    row = round(scalar(settings, "row_height") * dbu)
    site = round(scalar(settings, "site_width") * dbu)
    tolerance = 2 * row
    for name, box, orient in macros.values():
        on_grid = (box[0] - core[0]) % site == 0 and (box[1] - core[1]) % row == 0 and box[0] % 5 == 0
        checker.expect(on_grid, "macros", f"{name} on the site and row grid")
        checker.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                       "macros", f"{name} inside the core")
    if set(macros) == wanted_keys:
        # each column from its outer corner inward: macro, orientation in the
        # NW column, and the space to the next one
        column = [(1, "bank1", "R0", "acc_channel_height"), (1, "bank0", "MX", "macro_stack_gap"),
                  (1, "history", "R0", "history_channel_height"), (0, "history", "MX", "macro_stack_gap"),
                  (0, "bank0", "R0", "acc_channel_height"), (0, "bank1", "MX", None)]
        for arm, offset in (("northwest", 0), ("southeast", 2)):
            previous = None
            for channel, role, orient, space in column:
                name, box, placed = macros[(channel + offset, role)]
                if offset:
                    orient = {"R0": "MX", "MX": "R0"}[orient]
                checker.expect(placed == orient, "macros", f"{name} is {orient} ({placed})")
                west = offset == 0
                against = box[0] - core[0] < site if west else core[2] - box[2] < site
                checker.expect(against, "macros",
                               f"{name} against the {'west' if west else 'east'} edge, open to the {'east' if west else 'west'}")
                if previous is None:
                    corner = core[3] - box[3] if west else box[1] - core[1]
                    checker.expect(0 <= corner <= tolerance, "macros",
                                   f"{name} in the {arm} corner")
                else:
                    last_box, wanted_space = previous
                    gap = last_box[1] - box[3] if west else box[1] - last_box[3]
                    wanted = round(scalar(settings, wanted_space) * dbu)
                    checker.expect(wanted <= gap <= wanted + tolerance, "macros",
                                   f"{name} {gap / dbu:.2f} um from the macro before it ({wanted_space})")
                previous = (box, space)
        all_boxes = [box for _, box, _ in macros.values()]
        overlaps = sum(1 for i, a in enumerate(all_boxes) for b in all_boxes[i + 1:]
                       if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3])
        checker.expect(overlaps == 0, "macros", f"no macros overlap ({overlaps})")

    # pin sides
    ports = design["pins"]
    sides = {}
    bad_layers = []
    # notch pins end one track inside the edge, where the router wants them
    notch_reach = round(scalar(settings, "notch_pin_inset") * dbu)
    for name, pin in ports.items():
        if not pin["shapes"] or pin["place"] is None:
            sides[name] = "unplaced"
            continue
        layer, *box = pin["shapes"][0]
        x, y, orient = pin["place"]
        x0, y0, x1, y1 = pin_box(box, orient, x, y)
        if name in ("VDD", "VSS"):
            continue
        if layer not in PIN_LAYERS:
            bad_layers.append(f"{name} on {layer}")
        if x0 <= 0:
            sides[name] = "west"
        elif y0 <= 0:
            sides[name] = "south"
        elif half - notch_reach <= x1 <= half and y0 >= half:
            sides[name] = "notch west"
        elif half - notch_reach <= y1 <= half and x0 >= half:
            sides[name] = "notch south"
        else:
            sides[name] = "inside"
        pin["box"] = (x0, y0, x1, y1)
    checker.expect(not bad_layers, "pins", f"signal pins on Metal2 to Metal5 ({', '.join(bad_layers[:5]) or 'all'})")
    wanted_sides = {}
    for side_name, key in (("west", "pins_west"), ("south", "pins_south"),
                           ("notch west", "pins_notch_west"), ("notch south", "pins_notch_south")):
        for name in expand_ports(settings[key], ports):
            wanted_sides[name] = side_name
    signal_ports = [name for name in ports if name not in ("VDD", "VSS")]
    unlisted = [name for name in signal_ports if name not in wanted_sides]
    checker.expect(not unlisted, "pins", f"every port has a side ({', '.join(unlisted[:5]) or 'none unlisted'})")
    for side_name in ("west", "south", "notch west", "notch south"):
        names = [name for name in signal_ports if wanted_sides.get(name) == side_name]
        wrong = [f"{name} ({sides.get(name, 'missing')})" for name in names if sides.get(name) != side_name]
        checker.expect(names and not wrong, "pins",
                       f"{len(names)} pins on the {side_name} edge ({', '.join(wrong[:5]) or 'all there'})")
    clock = settings["sample_clock_port"][0]
    if "box" in ports.get(clock, {}):
        distance = ports[clock]["box"][1] - half
        checker.expect(distance <= 2 * scalar(settings, "pin_corner_clearance") * dbu, "pins",
                       f"{clock} {distance / dbu:.1f} um from the inner corner")
    south_east_x = min((box[0] for _, box, _ in macros.values() if box[0] > half), default=side)
    late = [name for name in signal_ports if wanted_sides.get(name) == "south" and "box" in ports[name]
            and ports[name]["box"][2] > south_east_x]
    checker.expect(not late, "pins", f"south pins west of the south-east macros ({', '.join(late[:5]) or 'all'})")

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key][0].partition("-")
        checker.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "layers",
                       f"{key} {settings[key][0]} within Metal1 to Metal5")
    above = sorted(design["net_layers"] - set(SIGNAL_LAYERS))
    checker.expect(not above, "layers", f"signal wires on Metal1 to Metal5 only ({', '.join(above) or 'none above'})")
    checker.expect("TopMetal2" not in design["special_layers"], "layers", "no supply wire on TopMetal2")
    supply_layers = {shape[0] for name in ("VDD", "VSS") for shape in ports.get(name, {"shapes": []})["shapes"]}
    checker.expect(supply_layers == {"TopMetal1"}, "layers",
                   f"supply pins on TopMetal1 ({', '.join(sorted(supply_layers)) or 'none'})")

    # scan flops
    plain = settings["scan_twins"][0::2]
    left = sorted({master for master, _ in design["components"].values() if master in plain})
    checker.expect(not left, "scan", f"no plain flip-flop left ({', '.join(left) or 'none'})")

    return checker.misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"), help="flow settings")
    args = parser.parse_args()
    try:
        misses = check(args.def_file, args.settings)
    except (Failed, OSError, ValueError, IndexError) as error:
        print(f"FAIL check could not run: {error}")
        return 1
    print(f"check_floorplan: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
