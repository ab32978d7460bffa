#!/usr/bin/env python3
"""List the SRAM macros of the installed IHP SG13G2 kit, less the withdrawn shape."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_512x32"
USED = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}


def default_kit():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def module_files(folder):
    declared = {}
    for path in sorted(folder.glob("*.v")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M):
            declared.setdefault(name, path)
    return declared


def models(shape_file, declared):
    # a shape's model instantiates a behavioral core that lives in a file of its own
    files = [shape_file]
    text = shape_file.read_text(errors="replace")
    for name in sorted(set(re.findall(r"^\s*(SRAM_\w+)\s*#?\s*\(", text, re.M))):
        core = declared.get(name)
        if core is None:
            raise LookupError(f"{shape_file.name}: no model declares {name}")
        if core not in files:
            files.append(core)
    return files


def scan(kit):
    lef = {p.stem: p for p in (kit / "lef").glob("*.lef")}
    gds = {p.stem: p for p in (kit / "gds").glob("*.gds")}
    verilog = {p.stem: p for p in (kit / "verilog").glob("*.v")}
    declared = module_files(kit / "verilog")
    shapes = {}
    for name in sorted(lef):
        entry = {"lef": lef[name], "gds": gds.get(name), "lib": {}, "verilog": None}
        for role, corner in CORNERS.items():
            path = kit / "lib" / f"{name}_{corner}.lib"
            entry["lib"][role] = path if path.is_file() else None
        if name in verilog:
            try:
                entry["verilog"] = models(verilog[name], declared)
            except LookupError as error:
                print(f"list_macros: {error}", file=sys.stderr)
        shapes[name] = entry
    return shapes


def missing_views(entry):
    gaps = [view for view in ("lef", "gds", "verilog") if not entry[view]]
    gaps += [f"{role} lib" for role, path in entry["lib"].items() if not path]
    return gaps


def as_text(value):
    if isinstance(value, Path):
        return str(value)
    if isinstance(value, dict):
        return {key: as_text(item) for key, item in value.items()}
    if isinstance(value, list):
        return [as_text(item) for item in value]
    return value


def make_text(kit, used, shapes):
    lines = [f"MACRO_KIT := {kit}", f"MACRO_NAMES := {' '.join(used)}"]
    lines.append("MACRO_LEFS := " + " ".join(str(shapes[n]["lef"]) for n in used))
    lines.append("MACRO_GDS := " + " ".join(str(shapes[n]["gds"]) for n in used))
    for role in CORNERS:
        variable = f"MACRO_LIBS_{role.upper()}"
        lines.append(f"{variable} := " + " ".join(str(shapes[n]["lib"][role]) for n in used))
    models_in_use = []
    for name in used:
        models_in_use += [str(p) for p in shapes[name]["verilog"] if str(p) not in models_in_use]
    lines.append("MACRO_MODELS := " + " ".join(models_in_use))
    for name in used:
        lines.append(f"MACRO_LEF_{name} := {shapes[name]['lef']}")
        lines.append(f"MACRO_GDS_{name} := {shapes[name]['gds']}")
        for role in CORNERS:
            lines.append(f"MACRO_LIB_{role.upper()}_{name} := {shapes[name]['lib'][role]}")
    return "\n".join(lines) + "\n"


# an unchanged file keeps its date, so make rebuilds nothing behind it
def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return False
    temporary = path.with_name(path.name + ".new")
    temporary.write_text(text)
    temporary.replace(path)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", type=Path, default=default_kit(), help="the kit's sg13g2_sram folder")
    parser.add_argument("--out", type=Path, help="folder for macros.json and macros.mk")
    parser.add_argument("--use", nargs="+", default=USED, metavar="SHAPE", help="shapes the design instantiates")
    args = parser.parse_args()

    if not (args.kit / "lef").is_dir():
        sys.exit(f"list_macros: no SRAM views under {args.kit}")

    found = scan(args.kit)
    listed = {name: entry for name, entry in found.items() if not name.startswith(WITHDRAWN)}
    withdrawn = sorted(set(found) - set(listed))

    errors = []
    if any(name.startswith(WITHDRAWN) for name in listed):
        errors.append(f"{WITHDRAWN} would be listed")
    for name in args.use:
        if name.startswith(WITHDRAWN):
            errors.append(f"{name} is withdrawn and must not be used")
        elif name not in listed:
            errors.append(f"{name} is not in the kit")
        elif missing_views(listed[name]):
            errors.append(f"{name} lacks " + ", ".join(missing_views(listed[name])))

    for name, entry in listed.items():
        mark = "used" if name in args.use else ""
        gaps = missing_views(entry)
        note = "lacks " + ", ".join(gaps) if gaps else ""
        print(f"{name:40} {mark:5} {note}".rstrip())
    for name in withdrawn:
        print(f"{name:40} withdrawn, left out")

    if errors:
        for error in errors:
            print(f"list_macros: {error}", file=sys.stderr)
        return 1

    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        record = {
            "kit": args.kit,
            "withdrawn": WITHDRAWN,
            "left_out": withdrawn,
            "used": args.use,
            "listed": sorted(listed),
            "shapes": {name: listed[name] for name in args.use},
        }
        write_if_changed(args.out / "macros.json", json.dumps(as_text(record), indent=2) + "\n")
        write_if_changed(args.out / "macros.mk", make_text(args.kit, args.use, listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
