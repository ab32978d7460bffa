#!/usr/bin/env python3
import argparse
import os
import re
import sys

SPARE_MASTERS = {
    "flop": "sg13g2_sdfrbpq_1",
    "inv": "sg13g2_inv_2",
    "nand": "sg13g2_nand2_2",
    "nor": "sg13g2_nor2_2",
    "aoi": "sg13g2_a21oi_2",
    "aoi22": "sg13g2_a22oi_1",
    "mux": "sg13g2_mux2_2",
}
SPARE_INPUTS = {
    "sg13g2_inv_2": ["A"],
    "sg13g2_nand2_2": ["A", "B"],
    "sg13g2_nor2_2": ["A", "B"],
    "sg13g2_a21oi_2": ["A1", "A2", "B1"],
    "sg13g2_a22oi_1": ["A1", "A2", "B1", "B2"],
    "sg13g2_mux2_2": ["A0", "A1", "S"],
}
SPARE_OUTPUTS = ("Q", "Y", "X")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
CLOCK_GATE = "sg13g2_slgcp_1"
DOMAIN_PORTS = {"sample": "smp_clk", "fabric": "fab_clk"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

SPARE_NAME = re.compile(r"^spare_(.+?)_(flop|inv|nand|nor|aoi22|aoi|mux)_(\d+)$")
TIE_NET = re.compile(r"^spare_.*_tie$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not sizes:
        raise ReportError("no cell sizes in " + ", ".join(paths))
    return sizes, directions


class Layout:
    def __init__(self, path):
        self.units = None
        self.components = {}
        self.port_directions = {}
        self.nets = {}
        self.instance_pins = {}
        self.port_nets = {}
        self.read(path)

    def read(self, path):
        section = None
        declared = {}
        statement = []
        net = None
        collecting = False
        ended = False
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and words[1:2] == [section] and net is None and not statement:
                section = None
                continue

            if section == "COMPONENTS" or section == "PINS":
                statement.extend(words)
                if statement[-1] == ";":
                    if section == "COMPONENTS":
                        self.add_component(statement)
                    else:
                        self.add_port(statement)
                    statement = []

            elif section == "NETS":
                if net is None:
                    if words[0] != "-":
                        raise ReportError(f"{path}: unexpected line in NETS: {line.strip()[:80]}")
                    net = (words[1].replace("\\", ""), [])
                    words = words[2:]
                    collecting = True
                if collecting:
                    for word in words:
                        if word in ("+", ";"):
                            collecting = False
                            break
                        net[1].append(word)
                if line.rstrip().endswith(";"):
                    self.add_net(*net)
                    net = None

        if not ended:
            raise ReportError(f"{path}: no END DESIGN, the file is incomplete")
        if self.units is None:
            raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
        counts = {
            "COMPONENTS": len(self.components),
            "PINS": len(self.port_directions),
            "NETS": len(self.nets),
        }
        for name, count in counts.items():
            if declared.get(name) != count:
                raise ReportError(f"{path}: {name} declares {declared.get(name)}, read {count}")

    def add_component(self, words):
        if words[0] != "-" or len(words) < 4:
            raise ReportError("unparsed component: " + " ".join(words[:8]))
        name = words[1].replace("\\", "")
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (words[2], location)

    def add_port(self, words):
        if words[0] != "-":
            raise ReportError("unparsed pin: " + " ".join(words[:8]))
        direction = None
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                direction = words[index + 1]
        self.port_directions[words[1].replace("\\", "")] = direction

    def add_net(self, name, words):
        if len(words) % 4:
            raise ReportError(f"unparsed connections on net {name}")
        connections = []
        for index in range(0, len(words), 4):
            if words[index] != "(" or words[index + 3] != ")":
                raise ReportError(f"unparsed connections on net {name}")
            instance = words[index + 1].replace("\\", "")
            pin = words[index + 2].replace("\\", "")
            connections.append((instance, pin))
            if instance == "PIN":
                self.port_nets[pin] = name
            else:
                self.instance_pins.setdefault(instance, {})[pin] = name
        self.nets[name] = connections

    def pin_net(self, instance, pin):
        return self.instance_pins.get(instance, {}).get(pin)

    def port_net(self, port):
        return self.port_nets.get(port)


class Report:
    def __init__(self, layout, sizes, directions):
        self.layout = layout
        self.sizes = sizes
        self.directions = directions
        self.clock_roots = {}

    def is_output(self, instance, pin):
        master = self.layout.components[instance][0]
        if master in self.directions:
            return self.directions[master].get(pin) == "OUTPUT"
        return pin in OUTPUT_PINS

    def drivers(self, net):
        return [
            (instance, pin)
            for instance, pin in self.layout.nets.get(net, [])
            if instance != "PIN" and instance in self.layout.components and self.is_output(instance, pin)
        ]

    def position(self, instance):
        master, location = self.layout.components[instance]
        if location is None:
            return None
        x, y, orientation = location
        x /= self.layout.units
        y /= self.layout.units
        if self.sizes is None:
            return x, y
        if master not in self.sizes:
            raise ReportError(f"no LEF size for {master} ({instance})")
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        self.clock_roots[net] = None
        root = None
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN" and self.layout.port_directions.get(pin) == "INPUT":
                root = pin
        if root is None:
            drivers = self.drivers(net)
            if len(drivers) == 1:
                instance = drivers[0][0]
                master = self.layout.components[instance][0]
                source = None
                if master == CLOCK_GATE:
                    source = self.layout.pin_net(instance, "CLK")
                elif BUFFER.match(master):
                    source = self.layout.pin_net(instance, "A")
                if source is not None:
                    root = self.clock_root(source)
        self.clock_roots[net] = root
        return root

    def find_anchor(self, anchor):
        if anchor.startswith("port:"):
            return self.port_anchor(anchor[5:])
        if anchor in self.layout.components:
            return anchor
        matches = [name for name in self.layout.components if name.startswith(anchor + "$_")]
        if len(matches) > 1:
            raise ReportError(f"anchor {anchor} matches {len(matches)} instances")
        if not matches:
            raise ReportError(f"anchor {anchor} is not in the layout")
        return matches[0]

    # the port buffer and any repair buffers sit between the logic and the pin,
    # so the anchor is the first cell back from the port that is not a buffer
    # or inverter
    def port_anchor(self, port):
        if port not in self.layout.port_directions:
            raise ReportError(f"anchor port {port} is not in the layout")
        net = self.layout.port_net(port)
        seen = set()
        while True:
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                raise ReportError(f"anchor port {port}: net {net} has {len(drivers)} drivers")
            instance = drivers[0][0]
            if not BUFFER.match(self.layout.components[instance][0]) or instance in seen:
                return instance
            seen.add(instance)
            net = self.layout.pin_net(instance, "A")

    def tie_nets(self):
        nets = set()
        for name, connections in self.layout.nets.items():
            if TIE_NET.match(name):
                nets.add(name)
                continue
            for instance, pin in connections:
                component = self.layout.components.get(instance)
                if component and component[0] in TIE_MASTERS and instance.startswith("spare_"):
                    nets.add(name)
        return nets

    def is_free(self, instance, master, ties):
        for pin in SPARE_OUTPUTS:
            net = self.layout.pin_net(instance, pin)
            if net is None:
                continue
            for other, other_pin in self.layout.nets[net]:
                if (other, other_pin) != (instance, pin) and (other == "PIN" or other_pin != "SCD"):
                    return False
        inputs = ["D"] if master == SPARE_MASTERS["flop"] else SPARE_INPUTS[master]
        return all(self.layout.pin_net(instance, pin) in ties for pin in inputs)

    def spares(self):
        ties = self.tie_nets()
        found = []
        for instance, (master, location) in self.layout.components.items():
            match = SPARE_NAME.match(instance)
            if not match:
                continue
            kind = match.group(2)
            free = master == SPARE_MASTERS[kind] and location is not None and self.is_free(instance, master, ties)
            domain = "-"
            if kind == "flop":
                clock = self.layout.pin_net(instance, "CLK")
                root = self.clock_root(clock) if clock else None
                domain = next((name for name, port in DOMAIN_PORTS.items() if port == root), "?")
            found.append({"name": instance, "kind": kind, "domain": domain, "free": free})
        return found


def read_needs(path):
    needs = []
    header = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["name", "kind", "domain", "anchor"]:
                raise ReportError(f"{path}:{number}: expected header name, kind, domain, anchor")
            continue
        if len(fields) != 4 or not all(fields):
            raise ReportError(f"{path}:{number}: expected four tab-separated fields")
        name, kind, domain, anchor = fields
        if kind not in SPARE_MASTERS:
            raise ReportError(f"{path}:{number}: unknown kind {kind}")
        expected = DOMAIN_PORTS if kind == "flop" else ("-",)
        if domain not in expected:
            raise ReportError(f"{path}:{number}: domain {domain} is not valid for {kind}")
        needs.append({"need": name, "kind": kind, "domain": domain, "anchor": anchor})
    if not needs:
        raise ReportError(f"{path}: no needs listed")
    return needs


def main():
    parser = argparse.ArgumentParser(description="Match a metal-only revision's cells to free spare cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--needs", required=True, help="TSV of needed cells")
    parser.add_argument("--bound", type=float, required=True, help="largest distance in um")
    parser.add_argument("--out", help="write the table as TSV")
    parser.add_argument("--lef", action="append", help="cell LEF for sizes (default: the standard cell LEF)")
    parser.add_argument("--corners", action="store_true", help="measure between lower-left corners, read no LEF")
    args = parser.parse_args()

    try:
        sizes = None
        directions = {}
        if not args.corners:
            lefs = args.lef
            if not lefs:
                flow_home = os.environ.get("FLOW_HOME")
                if not flow_home:
                    raise ReportError("FLOW_HOME is not set, give --lef or --corners")
                lefs = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
            sizes, directions = read_lef(lefs)
        needs = read_needs(args.needs)
        layout = Layout(args.def_file)
        report = Report(layout, sizes, directions)

        anchors = {}
        for need in needs:
            if need["anchor"] not in anchors:
                instance = report.find_anchor(need["anchor"])
                position = report.position(instance)
                if position is None:
                    raise ReportError(f"anchor {instance} is not placed")
                anchors[need["anchor"]] = position
        spares = report.spares()
    except ReportError as error:
        print(f"spare report: error: {error}", file=sys.stderr)
        return 2

    # nearest free spare, in file order
    taken = set()
    failures = 0
    rows = []
    for need in needs:
        anchor_x, anchor_y = anchors[need["anchor"]]
        best = None
        for spare in spares:
            if not spare["free"] or spare["name"] in taken or spare["kind"] != need["kind"]:
                continue
            if need["kind"] == "flop" and spare["domain"] != need["domain"]:
                continue
            x, y = report.position(spare["name"])
            distance = abs(x - anchor_x) + abs(y - anchor_y)
            if best is None or (distance, spare["name"]) < best:
                best = (distance, spare["name"])
        if best is None:
            spare_name, distance, verdict = "-", "-", "none"
        else:
            taken.add(best[1])
            spare_name, distance = best[1], f"{best[0]:.1f}"
            verdict = "ok" if best[0] <= args.bound else "far"
        if verdict != "ok":
            failures += 1
        rows.append([need["need"], need["kind"], need["domain"], need["anchor"], spare_name, distance, f"{args.bound:g}", verdict])

    header = ["need", "kind", "domain", "anchor", "spare", "distance_um", "bound_um", "verdict"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    if args.out:
        with open(args.out, "w") as handle:
            for row in [header] + rows:
                handle.write("\t".join(row) + "\n")

    print()
    print("positions: " + ("lower-left corners" if sizes is None else "cell centres from the LEF sizes"))
    for kind in SPARE_MASTERS:
        for domain in (DOMAIN_PORTS if kind == "flop" else ("-",)):
            group = [spare for spare in spares if spare["kind"] == kind and spare["domain"] == domain]
            free = sum(spare["free"] for spare in group)
            used = sum(spare["name"] in taken for spare in group)
            print(f"spares: {kind} {domain}: {len(group)} placed, {free} free, {used} taken")
    unknown = [spare["name"] for spare in spares if spare["domain"] == "?"]
    if unknown:
        print(f"spares: {len(unknown)} flops with no clock port found, for example {unknown[0]}")
    if failures:
        print(f"spare report: FAIL ({failures} needs without a free spare within the bound)")
        return 1
    print("spare report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
