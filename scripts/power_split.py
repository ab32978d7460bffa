#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys
import tomllib

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock tree buffers", "clock gates", "flip-flops behind a gate", "flip-flops without a gate",
           "combinational", "macros (sign-off)", "macro accesses added"]
SHARED_CLOCK = "clock network shared"
PHYSICAL = "fill and antenna cells"
UNASSIGNED = "top-level logic"


class SplitError(Exception):
    pass


def fail(message):
    raise SplitError(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# sign-off power table
def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance power table {path}")
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in INSTANCE_COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in INSTANCE_COLUMNS]
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell, internal, switching, leakage, total = (fields[i] for i in index)
            try:
                values = [float(internal), float(switching), float(leakage), float(total)]
            except ValueError:
                fail(f"{path}:{number}: unparsed power figure in '{line.strip()}'")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power figure that is not finite in '{line.strip()}'")
            if name in instances:
                fail(f"{path}:{number}: instance {name} listed twice")
            instances[name] = (cell, *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# workload activity, toggles per second and high fraction by pin
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if trailer is None and line.startswith('set "::so::activity('):
                match = pattern.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed activity line '{line}'")
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity figure in '{line}'")
                continue
            # the file ends with the loop that applies the table
            if trailer is None and line.startswith("foreach "):
                trailer = number
                continue
            if trailer is None or ("::so::activity(" in line and line.startswith("set ")):
                fail(f"{path}:{number}: unparsed line '{line}'")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


# cell classes and pin directions from the Liberty files of the power run
def read_liberty(paths):
    token = re.compile(r"(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;\n{}]*)")
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for match in token.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if close:
                if not stack:
                    fail(f"{path}: unbalanced braces at offset {match.start()}")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus", "bundle"):
                    pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus", "bundle")), None)
                continue
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and argument not in cells:
                    cell = {"name": argument, "pins": {}, "sequential": False, "gate": False, "macro": False}
                    cells[argument] = cell
                elif group == "cell":
                    cell = None
                elif cell is not None and group in ("pin", "bus", "bundle"):
                    pin = re.sub(r"\[.*\]$", "", argument)
                    cell["pins"].setdefault(pin, {"direction": None, "clock": False, "function": None})
                elif cell is not None and group in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
                elif cell is not None and group == "memory":
                    cell["macro"] = True
                continue
            if cell is None:
                continue
            value = value.strip().strip('"').strip()
            if attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif pin is not None and stack[-1][0] in ("pin", "bus", "bundle"):
                entry = cell["pins"][pin]
                if attribute == "direction" and entry["direction"] is None:
                    entry["direction"] = value
                elif attribute == "clock" and value == "true":
                    entry["clock"] = True
                elif attribute == "function":
                    entry["function"] = value
        if stack:
            fail(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        fail(f"no cells in {', '.join(paths)}")
    return cells


def liberty_paths(run):
    script = os.path.join(run, "power", "power.tcl")
    if not os.path.isfile(script):
        fail(f"no power script {script} to take the Liberty files from (give --liberty)")
    with open(script) as stream:
        match = re.search(r"set ::so::libs \[list ([^\]]*)\]", stream.read())
    if not match:
        fail(f"{script}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# connectivity of the routed design
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no routed DEF {path}")
    components = {}
    ports = {}
    nets = {}
    section = None
    net = None
    state = None
    port = None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    components[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    port = unescape(stripped.split()[1])
                    ports[port] = None
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                if match and port is not None:
                    ports[port] = match.group(1)
            elif section == "NETS":
                if state == "routing":
                    if stripped.endswith(";"):
                        state = None
                    continue
                if stripped.startswith("- ") and state is None:
                    fields = stripped.split(None, 2)
                    net = unescape(fields[1])
                    nets[net] = []
                    stripped = fields[2] if len(fields) > 2 else ""
                    state = "pins"
                if state != "pins":
                    continue
                text = stripped
                ended = False
                cut = re.search(r"(^|\s)\+\s", text)
                if cut:
                    text = text[:cut.start()]
                    state = "routing"
                if stripped.endswith(";"):
                    text = text.rstrip(";")
                    ended = True
                for instance, pin in pair.findall(text):
                    nets[net].append((None if instance == "PIN" else unescape(instance), unescape(pin)))
                if ended:
                    state = None
    if not components:
        fail(f"{path}: no COMPONENTS section")
    if not nets:
        fail(f"{path}: no NETS section")
    return components, ports, nets


def pin_entry(library, cell, pin):
    pins = library[cell]["pins"]
    entry = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
    if entry is None:
        fail(f"pin {pin} of {cell} is not in its Liberty cell")
    return entry


# units by instance name
def named_unit(name, cell):
    match = re.match(r"g_channel\[\d+\]\.u_channel\.(.*)$", name)
    if match:
        rest = match.group(1)
        if "." not in rest:
            return "channel other"
        return "u_channel." + re.sub(r"\[\d+\]$", "", rest.split(".", 1)[0])
    if "." in name:
        head = name.split(".", 1)[0]
        if head.startswith("u_sync_") or head == "u_reset_sync":
            return "synchronizers"
        return re.sub(r"\[\d+\]$", "", head)
    if name.startswith("spare_"):
        return "spare cells"
    if cell["sequential"] and "$" in name:
        return "top-level registers"
    return None


def read_macro_power(path):
    if not os.path.isfile(path):
        fail(f"no macro power setting {path}")
    try:
        with open(path, "rb") as stream:
            setting = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    rows = setting.get("power", {}).get("macro_mw")
    if not isinstance(rows, dict) or not rows:
        fail(f"{path}: no macro_mw rows in [power]")
    for name, value in rows.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0:
            fail(f"{path}: macro_mw.{name} is not a power in mW")
    return {name: float(value) for name, value in rows.items()}


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            text = str(cell)
            lines.append(("   * - " if position == 0 else "     - ") + text if text else
                         ("   * -" if position == 0 else "     -"))
    lines.append("")
    return "\n".join(lines)


def milliwatts(watts):
    return f"{1e3 * watts:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit and class")
    parser.add_argument("run", help="sign-off output folder (build/signoff/NAME)")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: RUN/layout/final.def)")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: those of the power run)")
    parser.add_argument("--macro-power", help="setting file with [power] macro_mw.NAME rows")
    parser.add_argument("--clocks", default="smp_clk,fab_clk", help="clock root ports")
    parser.add_argument("--out", help="reStructuredText output (default: stdout)")
    parser.add_argument("--title", help="document title; the output then opens with a comment naming its generator")
    parser.add_argument("--gates-csv", help="per-gate list (default: beside the output)")
    arguments = parser.parse_args()

    run = arguments.run
    if not os.path.isdir(run):
        fail(f"no sign-off output folder {run}")
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    library = read_liberty(arguments.liberty or liberty_paths(run))
    def_file = arguments.def_file or os.path.join(run, "layout", "final.def")
    components, ports, nets = read_def(def_file)
    added_power = read_macro_power(arguments.macro_power) if arguments.macro_power else {}

    # every instance of the table in the layout and in the Liberty files
    for name, (cell, *_) in instances.items():
        if cell not in library:
            fail(f"instance {name}: cell {cell} has no cell class (not in the Liberty files)")
        if components.get(name) != cell:
            fail(f"instance {name} ({cell}) is not in {def_file} as that cell ({components.get(name)})")
    extra = len(set(components) - set(instances))
    if extra:
        fail(f"{def_file} has {extra} instances that the power table does not list")
    for name in added_power:
        if not any(cell == name for cell, *_ in instances.values()):
            fail(f"macro power setting names {name}, which has no instance")
        if not library[name]["macro"]:
            fail(f"macro power setting names {name}, which is not a macro")

    # drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance is None:
                if ports.get(pin) == "INPUT":
                    driver[net] = (None, pin)
                continue
            entry = pin_entry(library, instances[instance][0], pin)
            if entry["direction"] == "output":
                if net in driver:
                    fail(f"net {net} has two drivers, {driver[net]} and {instance} {pin}")
                driver[net] = (instance, pin)
                outputs[instance].append((pin, net))
            elif entry["direction"] == "input":
                loads[net].append((instance, pin))
                inputs[instance].append((pin, net))

    def cell_of(instance):
        return library[instances[instance][0]]

    def clock_pin(cell):
        return next((pin for pin, entry in cell["pins"].items() if entry["clock"]), None)

    def is_buffer(cell):
        if cell["sequential"] or cell["gate"] or cell["macro"]:
            return False
        ins = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
        outs = [entry for entry in cell["pins"].values() if entry["direction"] == "output"]
        function = re.sub(r"[\s()]", "", outs[0]["function"] or "") if len(outs) == 1 else ""
        return len(ins) == 1 and function in (ins[0], "!" + ins[0], ins[0] + "'")

    # clock trees from their ports
    # each tree cell gets its depth (buffers and gates from the port), its arm and the gate it lies behind
    clock_names = [name for name in arguments.clocks.split(",") if name]
    tree = {}
    sinks = {}
    other_loads = collections.Counter()
    arm_pattern = re.compile(r"^clock_(?:trunk|arm)_([a-z]+)")
    for clock in clock_names:
        if ports.get(clock) != "INPUT":
            fail(f"clock {clock} is not an input port of {def_file}")
        root = next((net for net, pins in nets.items() if (None, clock) in pins), None)
        if root is None:
            fail(f"clock port {clock} is on no net")
        queue = collections.deque([(root, 0, "root", None, None)])
        while queue:
            net, depth, arm, gate, parent = queue.popleft()
            for instance, pin in loads.get(net, []):
                cell = cell_of(instance)
                entry = pin_entry(library, instances[instance][0], pin)
                if instance in tree:
                    fail(f"{instance} is reached twice by the clock trees")
                if cell["gate"] and entry["clock"]:
                    kind = "gate"
                elif is_buffer(cell):
                    kind = "buffer"
                elif (cell["sequential"] or cell["macro"]) and entry["clock"]:
                    sinks[(instance, pin)] = {"clock": clock, "depth": depth, "arm": arm, "gate": gate,
                                              "parent": parent}
                    continue
                else:
                    other_loads[(clock, instances[instance][0], pin)] += 1
                    continue
                match = arm_pattern.match(instance)
                own_arm = match.group(1) if match else arm
                tree[instance] = {"clock": clock, "kind": kind, "depth": depth + 1, "arm": own_arm, "gate": gate,
                                  "parent": parent, "trunk": bool(match), "registers": 0, "macros": 0, "units": set()}
                for _, output in outputs.get(instance, []):
                    queue.append((output, depth + 1, own_arm, instance if kind == "gate" else gate, instance))

    # a clock without trunk buffers has no arms
    trunked = {node["clock"] for node in tree.values() if node["trunk"]}
    for node in list(tree.values()) + list(sinks.values()):
        if node["clock"] not in trunked:
            node["arm"] = "none"

    # registers behind each tree cell
    for (instance, _), sink in sinks.items():
        unit = named_unit(instance, cell_of(instance))
        if unit is None:
            fail(f"register or macro {instance} has no unit by its name")
        parent = sink["parent"]
        while parent is not None:
            node = tree[parent]
            node["units"].add(unit)
            if cell_of(instance)["macro"]:
                node["macros"] += 1
            else:
                node["registers"] += 1
            parent = node["parent"]

    # no untraced register or gate
    clocked = {instance for instance, _ in sinks}
    untraced = [name for name in instances if cell_of(name)["sequential"] and name not in clocked]
    untraced_macros = [name for name in instances if cell_of(name)["macro"] and name not in clocked]
    if untraced:
        fail(f"{len(untraced)} registers that no clock of {', '.join(clock_names)} reaches, e.g. {untraced[0]}")
    gates = [name for name in instances if cell_of(name)["gate"]]
    for name in gates:
        if name not in tree:
            fail(f"clock gate {name} is on no clock tree")
        if tree[name]["registers"] == 0:
            fail(f"clock gate {name}: no register traced behind it")

    # units: by name, clock cells by the registers they drive
    unit = {}
    for name, (cell_name, *_) in instances.items():
        cell = library[cell_name]
        if name in tree:
            units = tree[name]["units"]
            unit[name] = next(iter(units)) if len(units) == 1 else SHARED_CLOCK
        elif not any(entry["direction"] == "output" for entry in cell["pins"].values()):
            unit[name] = PHYSICAL
        else:
            named = named_unit(name, cell)
            if named is not None:
                unit[name] = named
    named_count = len(unit)

    # other cells take the unit of the nearest cells that they feed, the most frequent at that distance,
    # and cells that feed only ports take it from their drivers
    def spread(frontier, neighbours):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                for other in neighbours(instance):
                    if other is not None and other not in unit:
                        votes[other][unit[instance]] += 1
            frontier = []
            for other, counter in votes.items():
                unit[other] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
                frontier.append(other)

    def drivers_of(instance):
        if unit[instance] == PHYSICAL or tree.get(instance, {}).get("kind") == "buffer":
            return
        for pin, net in inputs.get(instance, []):
            if not pin_entry(library, instances[instance][0], pin)["clock"]:
                yield driver.get(net, (None, None))[0]

    def loads_of(instance):
        for _, net in outputs.get(instance, []):
            for load, _ in loads.get(net, []):
                yield load

    spread(list(unit), drivers_of)
    backward_count = len(unit) - named_count
    spread([name for name in unit if unit[name] != PHYSICAL], loads_of)
    forward_count = len(unit) - named_count - backward_count
    unassigned = [name for name in instances if name not in unit]
    for name in unassigned:
        unit[name] = UNASSIGNED

    # power by unit and class
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    total = 0.0
    added_total = 0.0
    for name, (cell_name, internal, switching, leakage, power) in instances.items():
        cell = library[cell_name]
        if name in tree:
            kind = "clock gates" if tree[name]["kind"] == "gate" else "clock tree buffers"
        elif cell["macro"]:
            kind = "macros (sign-off)"
        elif cell["sequential"]:
            behind = sinks[(name, clock_pin(cell))]["gate"] is not None
            kind = "flip-flops behind a gate" if behind else "flip-flops without a gate"
        elif cell["gate"]:
            fail(f"clock gate {name} is on no clock tree")
        else:
            kind = "combinational"
        table[unit[name]][kind] += power
        row = by_class[kind]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        row[3] += power
        row[4] += 1
        total += power
        if cell_name in added_power:
            extra_power = 1e-3 * added_power[cell_name]
            table[unit[name]]["macro accesses added"] += extra_power
            by_class["macro accesses added"][3] += extra_power
            by_class["macro accesses added"][4] += 1
            added_total += extra_power

    grand = total + added_total
    row_sum = sum(sum(values.values()) for values in table.values())
    column_sum = sum(sum(values[kind] for values in table.values()) for kind in CLASSES)
    class_sum = sum(row[3] for row in by_class.values())
    tolerance = 1e-9 * max(1.0, abs(grand)) + 1e-12
    for label, value in (("unit rows", row_sum), ("class columns", column_sum), ("class table", class_sum)):
        if abs(value - grand) > tolerance:
            fail(f"{label} add up to {1e3 * value:.6f} mW, not the {1e3 * grand:.6f} mW of the table "
                 f"and the added macro power")
    if sum(row[4] for kind, row in by_class.items() if kind != "macro accesses added") != len(instances):
        fail("the classes do not hold every instance of the power table exactly once")

    units_sorted = sorted(table, key=lambda name: (-sum(table[name].values()), name))
    output = []
    if arguments.title:
        output.append(f".. generated by scripts/power_split.py (make power-split) from {run}; do not edit")
        output.append("")
        output.append(arguments.title)
        output.append("=" * len(arguments.title))
        output.append("")
    output.append(f"Power split of the sign-off run in ``{run}``: {len(instances):,} instances, "
                  f"{1e3 * total:.2f} mW in the power table"
                  + (f" and {1e3 * added_total:.2f} mW of macro accesses added from ``{arguments.macro_power}`` "
                     f"({', '.join(f'{name} {value:g} mW' for name, value in added_power.items())} an instance), "
                     f"{1e3 * grand:.2f} mW in all." if added_power else ", no macro accesses added.")
                  + f" Connectivity is that of ``{def_file}``.")
    output.append("")
    output.append(f"Registers, macros and other cells that keep a hierarchical name take their unit from it, and the clock "
                  f"buffers and gates from the registers that they drive, or ``{SHARED_CLOCK}`` where those lie in "
                  f"more than one unit. The synthesized and repair cells carry no hierarchy, so each takes the unit "
                  f"of the nearest cells that it feeds ({backward_count:,} cells), or of its drivers where it feeds "
                  f"only ports ({forward_count:,}). {len(unassigned):,} cells are left as ``{UNASSIGNED}``. "
                  f"Per-channel units are summed over the four channels.")
    output.append("")
    if added_power:
        output.append("The added macro power assumes that the power table does not already hold it.")
        output.append("")

    header = ["unit"] + CLASSES + ["total"]
    rows = []
    for name in units_sorted:
        values = table[name]
        rows.append([name] + [milliwatts(values[kind]) for kind in CLASSES] + [milliwatts(sum(values.values()))])
    rows.append(["total"] + [milliwatts(sum(values[kind] for values in table.values())) for kind in CLASSES]
                + [milliwatts(grand)])
    output.append(list_table("Power by unit and class, mW", header, rows))

    rows = []
    for kind in CLASSES:
        if kind not in by_class:
            continue
        internal, switching, leakage, power, count = by_class[kind]
        if kind == "macro accesses added":
            rows.append([kind, f"{count:,}", "", "", "", milliwatts(power)])
        else:
            rows.append([kind, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                         milliwatts(power)])
    rows.append(["total", f"{len(instances):,}", milliwatts(sum(row[0] for row in by_class.values())),
                 milliwatts(sum(row[1] for row in by_class.values())),
                 milliwatts(sum(row[2] for row in by_class.values())), milliwatts(grand)])
    output.append(list_table("Power by class, mW (switching is that of the nets that the class drives)",
                             ["class", "instances", "internal", "switching", "leakage", "total"], rows))

    # clock gates
    gate_rows = []
    for name in sorted(gates):
        node = tree[name]
        cell = cell_of(name)
        enable = next((pin for pin, entry in cell["pins"].items()
                       if entry["direction"] == "input" and not entry["clock"] and pin == "GATE"), None)
        clock = clock_pin(cell)
        gated = next((pin for pin, _ in outputs.get(name, [])), None)
        if enable is None or clock is None or gated is None:
            fail(f"clock gate {name}: no GATE, clock or gated clock pin")
        values = []
        for pin in (enable, clock, gated):
            if f"{name}.{pin}" not in activity:
                fail(f"clock gate {name}: no activity for pin {pin}")
            values.append(activity[f"{name}.{pin}"])
        ratio = values[2][0] / values[1][0] if values[1][0] > 0 else 0.0
        gate_rows.append({"gate": name, "clock": node["clock"], "unit": unit[name], "arm": node["arm"],
                          "depth": node["depth"], "registers": node["registers"], "duty": values[0][1],
                          "gclk_ratio": ratio, "power_mw": 1e3 * instances[name][4]})

    summary = collections.OrderedDict((name, []) for name in units_sorted)
    for row in gate_rows:
        summary[row["unit"]].append(row)
    rows = []
    for name, entries in summary.items():
        if not entries:
            continue
        duties = [entry["duty"] for entry in entries]
        rows.append([name, f"{len(entries):,}", f"{sum(entry['registers'] for entry in entries):,}",
                     f"{sum(duties) / len(duties):.3f}", f"{max(duties):.3f}",
                     f"{sum(entry['gclk_ratio'] for entry in entries) / len(entries):.3f}",
                     f"{sum(duty > 0.9 for duty in duties):,}"])
    duties = [row["duty"] for row in gate_rows]
    rows.append(["total", f"{len(gate_rows):,}", f"{sum(row['registers'] for row in gate_rows):,}",
                 f"{sum(duties) / len(duties):.3f}", f"{max(duties):.3f}",
                 f"{sum(row['gclk_ratio'] for row in gate_rows) / len(gate_rows):.3f}",
                 f"{sum(duty > 0.9 for duty in duties):,}"])
    output.append(list_table("Clock gates by unit: enable duty (high fraction of GATE) and gated clock "
                             "toggles over clock toggles, in the workload",
                             ["unit", "gates", "registers", "mean duty", "max duty", "mean toggle ratio",
                              "duty above 0.9"], rows))

    # idle clocks of the flip-flops
    idle = collections.defaultdict(lambda: {True: [0, 0.0, 0.0, 0.0, 0.0], False: [0, 0.0, 0.0, 0.0, 0.0]})
    clipped = 0
    for (name, _), sink in sinks.items():
        cell = cell_of(name)
        if cell["macro"]:
            continue
        clock = clock_pin(cell)
        output_pins = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
        data = "Q" if "Q" in output_pins else output_pins[0]
        for pin in (clock, data):
            if f"{name}.{pin}" not in activity:
                fail(f"register {name}: no activity for pin {pin}")
        cycles = activity[f"{name}.{clock}"][0] / 2
        changes = activity[f"{name}.{data}"][0]
        share = 1.0 - changes / cycles if cycles > 0 else 0.0
        if share < 0.0:
            clipped += 1
            share = 0.0
        entry = idle[unit[name]][sink["gate"] is not None]
        entry[0] += 1
        entry[1] += cycles
        entry[2] += cycles * share
        entry[3] += instances[name][1]
        entry[4] += instances[name][1] * share

    def idle_cells(entry):
        count, cycles, idle_cycles, internal, cost = entry
        if count == 0:
            return ["0", "", "", ""]
        share = idle_cycles / cycles if cycles > 0 else 0.0
        return [f"{count:,}", f"{share:.3f}", milliwatts(internal), milliwatts(cost)]

    rows = []
    totals = {True: [0, 0.0, 0.0, 0.0, 0.0], False: [0, 0.0, 0.0, 0.0, 0.0]}
    for name in units_sorted:
        if name not in idle:
            continue
        rows.append([name] + idle_cells(idle[name][True]) + idle_cells(idle[name][False]))
        for behind in (True, False):
            totals[behind] = [a + b for a, b in zip(totals[behind], idle[name][behind])]
    rows.append(["total"] + idle_cells(totals[True]) + idle_cells(totals[False]))
    output.append(f"A flip-flop's clock is idle in a clocked cycle in which its output does not change, a share of "
                  f"1 - (Q toggles) / (CLK toggles / 2). The shares are weighted by clock rate. The cost is each "
                  f"flip-flop's internal power times its share, an upper bound of what further gating could save, "
                  f"since the internal power also holds the part that the data and the scan multiplexer draw."
                  + (f" {clipped:,} flip-flop{'s' if clipped > 1 else ''} toggle{'' if clipped > 1 else 's'} more "
                     f"often than clocked and {'are' if clipped > 1 else 'is'} counted as never idle." if clipped else ""))
    output.append("")
    output.append(list_table("Idle clocks of the flip-flops by unit, behind a gate and without one (power in mW)",
                             ["unit", "behind a gate", "idle share", "internal", "idle cost",
                              "without a gate", "idle share", "internal", "idle cost"], rows))

    # clock trees by level and by arm
    for clock in clock_names:
        nodes = {name: node for name, node in tree.items() if node["clock"] == clock}
        clock_sinks = [sink for name, sink in sinks.items() if sink["clock"] == clock]
        levels = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
        for name, node in nodes.items():
            entry = levels[node["depth"]]
            if node["kind"] == "gate":
                entry[2] += 1
                entry[3] += instances[name][4]
            else:
                entry[0] += 1
                entry[1] += instances[name][4]
        for sink in clock_sinks:
            levels[sink["depth"]][4] += 1
        rows = []
        for depth in sorted(levels):
            count, power, gate_count, gate_power, sink_count = levels[depth]
            rows.append([str(depth), f"{count:,}", milliwatts(power), f"{gate_count:,}", milliwatts(gate_power),
                         milliwatts(power + gate_power), f"{sink_count:,}"])
        rows.append(["total", f"{sum(v[0] for v in levels.values()):,}",
                     milliwatts(sum(v[1] for v in levels.values())), f"{sum(v[2] for v in levels.values()):,}",
                     milliwatts(sum(v[3] for v in levels.values())),
                     milliwatts(sum(v[1] + v[3] for v in levels.values())),
                     f"{sum(v[4] for v in levels.values()):,}"])
        output.append(list_table(f"{clock} tree by level, counting buffers and gates from the port (power in mW, "
                                 f"sinks are the register and macro clock pins that the level's cells drive)",
                                 ["level", "buffers", "buffer power", "gates", "gate power", "total", "sinks"], rows))

        parts = ["trunk", "branches", "gates", "behind gates"]
        arms = collections.defaultdict(lambda: {part: [0, 0.0] for part in parts})
        arm_sinks = collections.Counter(sink["arm"] for sink in clock_sinks)
        for name, node in nodes.items():
            if node["trunk"]:
                part = "trunk"
            elif node["kind"] == "gate":
                part = "gates"
            elif node["gate"] is not None:
                part = "behind gates"
            else:
                part = "branches"
            arms[node["arm"]][part][0] += 1
            arms[node["arm"]][part][1] += instances[name][4]
        rows = []
        for arm in sorted(arms, key=lambda name: (name == "root", name)):
            label = {"root": "above the arms", "none": "whole tree (no trunk)"}.get(arm, arm)
            rows.append([label] + [f"{arms[arm][part][0]:,}" for part in parts]
                        + [milliwatts(arms[arm][part][1]) for part in parts]
                        + [milliwatts(sum(arms[arm][part][1] for part in parts)), f"{arm_sinks[arm]:,}"])
        rows.append(["total"] + [f"{sum(arms[arm][part][0] for arm in arms):,}" for part in parts]
                    + [milliwatts(sum(arms[arm][part][1] for arm in arms)) for part in parts]
                    + [milliwatts(sum(arms[arm][part][1] for arm in arms for part in parts)),
                       f"{len(clock_sinks):,}"])
        output.append(list_table(f"{clock} tree by arm of the trunk (cells, then mW)",
                                 ["arm"] + parts + [f"{part} power" for part in parts] + ["total", "sinks"], rows))

    if other_loads:
        listed = ", ".join(f"{count} {cell} {pin} ({clock})" for (clock, cell, pin), count in sorted(other_loads.items()))
        output.append(f"The clock nets also reach pins that are neither clock pins nor buffer inputs: {listed}.")
        output.append("")
    if untraced_macros:
        output.append(f"{len(untraced_macros)} macros are reached by no clock, e.g. {untraced_macros[0]}.")
        output.append("")

    text = "\n".join(output)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as stream:
            stream.write(text)
        gates_csv = arguments.gates_csv or os.path.splitext(arguments.out)[0] + "_gates.csv"
    else:
        sys.stdout.write(text)
        gates_csv = arguments.gates_csv or "power_split_gates.csv"
    with open(gates_csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["gate", "clock", "unit", "arm", "depth", "registers", "duty",
                                                    "gclk_ratio", "power_mw"])
        writer.writeheader()
        for row in gate_rows:
            writer.writerow({**row, "duty": f"{row['duty']:.6g}", "gclk_ratio": f"{row['gclk_ratio']:.6g}",
                             "power_mw": f"{row['power_mw']:.6g}"})
    print(f"power split: {1e3 * grand:.2f} mW over {len(table)} units, {len(gate_rows)} gates in {gates_csv}",
          file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except SplitError as error:
        print(f"power split: FAIL {error}", file=sys.stderr)
        sys.exit(1)
