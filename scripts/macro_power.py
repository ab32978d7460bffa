#!/usr/bin/env python3
"""Access power of the SRAM macros that sign-off's power check leaves out.

Sign-off weighs each condition of a macro clock's power table by the product
of its pin probabilities, so a read whose enables share one net is counted
at the square of its duty. Here each clock edge is weighed by the pin values
that the workload run had at that edge.
"""

import argparse
import math
import os
import re
import sys

DUTY_LINE = re.compile(
    r"macro duty (\S+) (\S+) counts((?: \S+){8}) edges (\S+) ns (\S+)"
)
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")
BUS_RANGE = re.compile(r"(.+)\[(\d+):(\d+)\]$")
ENABLES = ("MEN", "WEN", "REN")


def fail(message):
    sys.exit(f"macro_power: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def count(text, where):
    if not text.isdigit():
        fail(f"{where}: '{text}' is not a count")
    return int(text)


# liberty reader

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for line_number, line in enumerate(text.split("\n"), 1):
        for match in LIBERTY_TOKEN.finditer(line):
            tokens.append((match.group(0), line_number))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a group")
        token, line = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}:{line}: '{expected}' expected, '{token}' found")
        position += 1
        return token, line

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def body(group):
        while peek() != "}":
            name, line = take()
            if peek() == ":":
                take(":")
                value, value_line = take()
                # timing groups of the kit leave out some semicolons
                while peek() not in (";", "}", None) and tokens[position][1] == value_line:
                    value += " " + take()[0]
                if peek() == ";":
                    take(";")
                group.attributes[name] = value.strip('"')
            elif peek() == "(":
                take("(")
                words = [""]
                while peek() != ")":
                    token, _ = take()
                    if token == ",":
                        words.append("")
                    else:
                        words[-1] += token.strip('"')
                take(")")
                arguments = [word for word in words if word]
                if peek() == "{":
                    take("{")
                    child = Group(name, arguments)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, arguments)
                    if peek() == ";":
                        take(";")
            else:
                fail(f"{path}:{line}: cannot read the statement at '{name}'")

    name, line = take()
    if name != "library":
        fail(f"{path}:{line}: no library group")
    take("(")
    while peek() != ")":
        take()
    take(")")
    take("{")
    library = Group("library", [])
    body(library)
    take("}")
    return library


# when expressions: ! ' for not, & * for and, | + for or, ^ for exclusive or

def parse_when(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if match.group(0).strip() == "":
            break
        position = match.end()
        if match.group(1):
            tokens.append(("pin", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2) == "1"))
        elif match.group(3) in "!'&*|+^()":
            tokens.append((match.group(3), None))
        else:
            fail(f"{where}: cannot parse when \"{text}\" at '{match.group(3)}'")
    index = 0

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def primary():
        nonlocal index
        kind = peek()
        if kind == "!":
            index += 1
            node = ("not", primary())
        elif kind == "(":
            index += 1
            node = either()
            if peek() != ")":
                fail(f"{where}: unbalanced parentheses in when \"{text}\"")
            index += 1
        elif kind in ("pin", "constant"):
            node = tokens[index]
            index += 1
        else:
            fail(f"{where}: cannot parse when \"{text}\"")
        while peek() == "'":
            index += 1
            node = ("not", node)
        return node

    def both():
        nonlocal index
        node = primary()
        while peek() in ("&", "*"):
            index += 1
            node = ("and", node, primary())
        return node

    def exclusive():
        nonlocal index
        node = both()
        while peek() == "^":
            index += 1
            node = ("xor", node, both())
        return node

    def either():
        nonlocal index
        node = exclusive()
        while peek() in ("|", "+"):
            index += 1
            node = ("or", node, exclusive())
        return node

    if not tokens:
        fail(f"{where}: empty when")
    tree = either()
    if index != len(tokens):
        fail(f"{where}: cannot parse when \"{text}\"")
    return tree


def when_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(when_pins(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# one macro kind from its liberty

def scalar_power(group, kind, where):
    tables = group.children(kind)
    if len(tables) != 1:
        fail(f"{where}: {len(tables)} {kind} tables in one internal_power group")
    values = tables[0].attributes.get("values")
    if not isinstance(values, list) or len(values) != 1 or "," in values[0]:
        fail(f"{where}: {kind} is not a scalar table, which this script does not interpolate")
    return number(values[0], where)


def pin_names(name):
    match = BUS_RANGE.match(name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_macro(name, path):
    if not os.path.isfile(path):
        fail(f"no Liberty for {name}: {path}")
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [name]]
    if len(cells) != 1:
        fail(f"{path}: no cell {name}")

    # the internal power unit is the capacitance unit times the voltage unit squared
    load = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}
    if not isinstance(load, list) or len(load) != 2 or load[1].lower() not in farads or voltage is None:
        fail(f"{path}: capacitive_load_unit or voltage_unit missing")
    volts = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(m?)V", voltage)
    if not volts:
        fail(f"{path}: voltage_unit '{voltage}' not read")
    volt_scale = float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)
    picojoules = number(load[0], path) * farads[load[1].lower()] * volt_scale ** 2 / 1e-12

    pins = {}
    groups = [(group, None) for group in cells[0].groups]
    while groups:
        group, direction = groups.pop()
        if group.kind == "bus":
            if group.children("internal_power"):
                fail(f"{path}: internal_power on bus {group.arguments[0]} is not read")
            groups.extend((child, group.attributes.get("direction")) for child in group.groups)
            continue
        if group.kind != "pin":
            continue
        where = f"{path}: pin {group.arguments[0]}"
        entries = []
        for power in group.children("internal_power"):
            when = power.attributes.get("when")
            tree = parse_when(when, where) if when is not None else None
            rise = scalar_power(power, "rise_power", where) * picojoules
            fall = scalar_power(power, "fall_power", where) * picojoules
            entries.append((tree, rise, fall))
        for bit in pin_names(group.arguments[0]):
            pin = pins.setdefault(bit, {"direction": None, "clock": False, "power": []})
            pin["direction"] = group.attributes.get("direction", direction) or pin["direction"]
            pin["clock"] = pin["clock"] or group.attributes.get("clock") == "true"
            pin["power"].extend(entries)
    return pins


def port_energies(name, pins, clock):
    """Energy of one edge of a port clock for each {MEN, WEN, REN} combination, in pJ."""
    pin = pins.get(clock)
    if pin is None or not pin["clock"]:
        fail(f"{name}: {clock} is not a clock pin of its Liberty")
    if not pin["power"]:
        fail(f"{name}: clock pin {clock} has no internal_power tables")
    prefix = clock[: -len("CLK")] if clock.endswith("CLK") else None
    enables = [f"{prefix}{enable}" for enable in ENABLES] if prefix else []
    if not enables or any(enable not in pins for enable in enables):
        fail(f"{name}: no {'/'.join(ENABLES)} pins beside {clock}")
    energies = []
    for combination in range(8):
        values = {enable: bool(combination >> (2 - place) & 1) for place, enable in enumerate(enables)}
        energy = 0.0
        for tree, rise, fall in pin["power"]:
            if tree is not None:
                unknown = when_pins(tree) - set(enables)
                if unknown:
                    fail(f"{name}: a when of {clock} names {', '.join(sorted(unknown))}, which the duty run does not count")
                if not evaluate(tree, values):
                    continue
            energy += rise + fall
        energies.append(energy)
    return energies


# run inputs

def read_duty(path):
    ports = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("macro duty "):
                continue
            where = f"{path}:{line_number}"
            match = DUTY_LINE.fullmatch(line)
            if not match:
                fail(f"{where}: cannot read the line '{line}'")
            instance, clock = match.group(1), match.group(2)
            counts = [count(text, where) for text in match.group(3).split()]
            edges = count(match.group(4), where)
            time_ns = number(match.group(5), where)
            if sum(counts) == 0:
                fail(f"{where}: port {clock} of {instance} has no counts")
            if sum(counts) > edges or time_ns <= 0:
                fail(f"{where}: counts {sum(counts)}, edges {edges} and time {time_ns} ns do not agree")
            if clock in ports.setdefault(instance, {}):
                fail(f"{where}: port {clock} of {instance} printed twice")
            ports[instance][clock] = (counts, edges, time_ns)
    if not ports:
        fail(f"{path}: no macro duty lines")
    return ports


def read_instances(path, kinds):
    macros = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "internal_w"):
            if column not in header:
                fail(f"{path}: no column {column}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{line_number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            if row["cell"] in kinds:
                macros[row["instance"]] = (row["cell"], number(row["internal_w"], f"{path}:{line_number}"))
    return macros


def read_activity(path, instances):
    rates = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{line_number}: cannot read the line")
            name = match.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance in instances:
                rates[(instance, pin)] = number(match.group(2), f"{path}:{line_number}")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--duty", required=True, help="log of the duty run")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--macros", required=True, nargs="+", help="macro kinds of the part")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                              "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    liberty = {name: os.path.join(arguments.liberty_dir, f"{name}_{arguments.corner}.lib") for name in arguments.macros}
    kinds = {name: read_macro(name, path) for name, path in liberty.items()}
    instances_tsv = os.path.join(arguments.run, "power", "instances.tsv")
    activity_tcl = os.path.join(arguments.run, "activity", "activity.tcl")
    for path in (arguments.duty, instances_tsv, activity_tcl):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    duty = read_duty(arguments.duty)
    macros = read_instances(instances_tsv, kinds)
    if not macros:
        fail(f"{instances_tsv}: no instance of {', '.join(arguments.macros)}")
    for instance in sorted(set(macros) - set(duty)):
        fail(f"{instance} ({macros[instance][0]}) is in {instances_tsv} but not in the duty log {arguments.duty}")
    for instance in sorted(set(duty) - set(macros)):
        fail(f"{instance} is in the duty log {arguments.duty} but not among the macros of {instances_tsv}")
    rates = read_activity(activity_tcl, macros)

    rows = []
    for instance in sorted(macros):
        kind, internal_w = macros[instance]
        pins = kinds[kind]
        access_mw = 0.0
        for clock in sorted(duty[instance]):
            counts, _, time_ns = duty[instance][clock]
            energies = port_energies(kind, pins, clock)
            access_mw += sum(edges * energy for edges, energy in zip(counts, energies)) / time_ns

        # a port clock without counts must be still in the workload, or its accesses are lost
        for pin_name, pin in sorted(pins.items()):
            if pin["clock"] and pin_name not in duty[instance] and rates.get((instance, pin_name), 0.0) > 0.0:
                fail(f"port {pin_name} of {instance} toggles in {activity_tcl} but has no counts in {arguments.duty}")

        # other inputs: the highest mean energy of a toggle over their when groups, an upper bound
        bound_mw = 0.0
        for pin_name, pin in sorted(pins.items()):
            if pin_name in duty[instance] or pin["direction"] != "input" or not pin["power"]:
                continue
            if (instance, pin_name) not in rates:
                fail(f"{activity_tcl}: no activity of {instance}.{pin_name}")
            energy = max((rise + fall) / 2 for _, rise, fall in pin["power"])
            bound_mw += rates[(instance, pin_name)] * energy * 1e-9
        full_mw = access_mw + bound_mw
        rows.append((instance, kind, access_mw, bound_mw, full_mw, internal_w * 1e3, full_mw - internal_w * 1e3))

    print(f"{'instance':64} {'clocks':>8} {'inputs':>8} {'full':>8} {'signoff':>8} {'left out':>8}  mW")
    for instance, _, access_mw, bound_mw, full_mw, signoff_mw, left_mw in rows:
        print(f"{instance:64} {access_mw:8.3f} {bound_mw:8.3f} {full_mw:8.3f} {signoff_mw:8.3f} {left_mw:8.3f}")
    print("the inputs column is an upper bound: toggle rate times the highest mean toggle energy over the pin's when groups")

    settings = {}
    for kind in arguments.macros:
        left = [row[6] for row in rows if row[1] == kind]
        if not left:
            fail(f"{instances_tsv}: no instance of {kind}")
        settings[kind] = max(left)
        print(f"{kind}: {len(left)} instances, left out {min(left):.3f} to {max(left):.3f} mW, setting {max(left):.3f} mW")
        if settings[kind] < 0:
            fail(f"{kind}: sign-off counts more than the tables give ({settings[kind]:.3f} mW), so no setting is written")

    duty_note = os.path.relpath(arguments.duty)
    run_note = os.path.relpath(arguments.run)
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by scripts/macro_power.py from {duty_note}, {run_note}/power/instances.tsv, "
                     f"{run_note}/activity/activity.tcl and the kit's {arguments.corner} Liberty (make macro-power)\n")
        handle.write("[power]\n")
        for kind in arguments.macros:
            handle.write(f"macro_mw.{kind} = {settings[kind]:.3f}\n")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
