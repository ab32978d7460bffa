#!/usr/bin/env python3
"""Copy the RTL and bench, apply a revision's patches, and describe the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco source: {patch} does not apply\n{result.stdout}{result.stderr}")
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco source: {patch} left {', '.join(map(str, rejects))}")

    # paths in the description follow the copy, from the project's root
    design = json.loads(Path(args.design).read_text())

    def moved(path):
        first = Path(path).parts[0]
        return str(out / path) if first in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
