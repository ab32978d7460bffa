#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def quoted(value):
    return "'" + str(value).replace("'", "''") + "'"


def quoted_list(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv_job: module {top} not found in the netlist")
    names = header.group(1)
    for port in ports:
        names, count = re.subn(r"(^|,)\s*" + re.escape(port) + r"\s*(?=,|$)", "", names, count=1)
        if count != 1:
            sys.exit(f"equiv_job: port {port} not in the port list of {top}")
    names = names.lstrip().lstrip(",")
    text = text[: header.start(1)] + names + text[header.end(1):]

    # the port stays behind as a wire, so that its drivers still have a net
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text, count=1)
        if count != 1:
            sys.exit(f"equiv_job: no single output declaration of {port}")
    return text


def rename_registers(text, path):
    # a revision's flip-flops are spare cells, so in the copy each takes the
    # name of its register in the RTL, on the instance and on its output net
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        instance, register = line.split("\t")
        net = re.search(r"\b" + re.escape(instance) + r"\s*\(.*?\.Q\(\s*(\\?[^\s()]+)\s*\)", text, re.S)
        if net is None:
            sys.exit(f"equiv_job: no flip-flop {instance} with an output net in the netlist")
        old_net = net.group(1)
        text, count = re.subn(r"(?<![\w$\\])" + re.escape(instance) + r"(?=\s*\()", lambda match: f"\\{register}$_DFF_PN0_ ", text)
        if count != 1:
            sys.exit(f"equiv_job: instance {instance} found {count} times")
        pattern = re.escape(old_net) + (r"(?=\s)" if old_net.startswith("\\") else r"(?![\w$\[])")
        text, count = re.subn(r"(?<![\w$\\])" + pattern, lambda match: f"\\{register} ", text)
        if count < 2:
            sys.exit(f"equiv_job: net {old_net} of {instance} found {count} times")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--memory", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hints", help="stages folder of synthesis, copied below the job")
    parser.add_argument("--rename", help="instance and register name of each flip-flop that takes another name")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    out = Path(arguments.out)

    # eqcheck wants its inputs in a folder below the one it runs in
    reference = Path(arguments.reference).resolve().relative_to(out.resolve())
    netlist = Path("netlist") / f"{top}.v"
    (out / netlist).parent.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.netlist).read_text()
    if arguments.rename:
        text = rename_registers(text, arguments.rename)
    (out / netlist).write_text(remove_outputs(text, top, arguments.remove_port))

    holds = []
    for hold in arguments.hold:
        name, value = hold.split("=")
        holds.append(f"{name}: {int(value)}")

    # eqcheck refuses a path through a link, so the hints are copied, not linked
    hints = None
    if arguments.hints:
        if not (Path(arguments.hints) / "hints.lec").is_file():
            sys.exit(f"equiv_job: no hints.lec in {arguments.hints}")
        hints = Path("hints")
        shutil.rmtree(out / hints, ignore_errors=True)
        shutil.copytree(arguments.hints, out / hints)

    boxes = f"{reference}.boxes"
    lines = [
        "input_paths:",
        f"  - {quoted_list([reference, boxes])}",
        f"  - {quoted_list([netlist, boxes])}",
        f"verilog_design1_top: {quoted(top)}",
        f"verilog_design2_top: {quoted(top)}",
        f"liberty_files: {quoted_list(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
    ]

    # the two clocks are asynchronous, so glitches and crossings are left to
    # the crossing check of sign-off
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if holds:
        lines.append("constants: {" + ", ".join(holds) + "}")
    if hints:
        lines.append(f"hints: {quoted_list([hints])}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
