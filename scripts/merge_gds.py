#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SETTINGS = ["tech_lef", "cell_lef", "macro_lefs", "cell_gds", "macro_gds", "gds_tech",
            "gds_layer_map", "design"]


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f"puts \"{name}\\x1e[join ${name} \\x1f]\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"merge_gds: tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.split("\n"):
        name, _, value = line.partition("\x1e")
        if name:
            settings[name] = value.split("\x1f") if value else []
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"merge_gds: {', '.join(missing)} not set in {path}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    top_name = settings["design"][0]
    lefs = settings["tech_lef"] + settings["cell_lef"] + settings["macro_lefs"]
    gds_files = settings["cell_gds"] + settings["macro_gds"]
    for path in lefs + gds_files + settings["gds_tech"] + settings["gds_layer_map"]:
        if not Path(path).is_file():
            sys.exit(f"merge_gds: {path} not found")

    # LEF files are named with full paths, because those of the technology
    # file count from the folder of the DEF
    tech = db.Technology()
    tech.load(settings["gds_tech"][0])
    options = tech.load_layout_options
    options.lefdef_config.map_file = settings["gds_layer_map"][0]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: no cell {top_name} in {args.def_file}")

    # cell views from the kit
    # abstracts from LEF are emptied, so that the kit's layouts take their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    # checks
    # a kit's layout may hold empty cells of its own, so only the cells that
    # the DEF places must have a layout
    errors = []
    for index in merged_top.each_child_cell():
        cell = merged.cell(index)
        if cell.is_empty():
            errors.append(f"cell {cell.name} has no layout")
    if len(merged.top_cells()) != 1:
        errors.append(f"{len(merged.top_cells())} top cells")
    for error in errors:
        print(f"merge_gds: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)

    merged.write(args.out)
    used = sum(1 for _ in merged.each_cell()) - 1
    print(f"merge_gds: {args.out} holds {top_name} and {used} cells from "
          f"{len(gds_files)} GDS files")


if __name__ == "__main__":
    main()
