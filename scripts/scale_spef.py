#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor.

The kit's extraction rules are nominal only, so the slow and fast views
take the nominal wires with their capacitance scaled, as sign-off does.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    scaled = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if not words:
                pass
            elif words[0] == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"scale_spef: cannot read {line.strip()}")
                words[2] = f"{float(words[2]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
                section = None
            elif words[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = words[0]
            elif section == "*CAP" and words[0].isdigit():
                if len(words) not in (3, 4):
                    sys.exit(f"scale_spef: cannot read {line.strip()}")
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)

    if scaled == 0:
        sys.exit(f"scale_spef: no capacitance found in {args.source}")
    print(f"scale_spef: {scaled} values scaled by {args.factor}")


if __name__ == "__main__":
    main()
