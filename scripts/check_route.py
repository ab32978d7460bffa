#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# route report and pending list
log_path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pnr/8_route.log")
pending_path = Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
# the stage's prefix on its report lines, route or eco
stage = sys.argv[3] if len(sys.argv) > 3 else "route"

if not log_path.is_file():
    print(f"check_route: FAIL, no route report at {log_path}")
    sys.exit(1)

pending = set()
if pending_path.is_file():
    for line in pending_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

violations = None
slacks = []
for line in log_path.read_text().splitlines():
    # the counts after the repair on the extracted wires, where the stage
    # has one, follow those of the first detailed route and replace them
    match = re.match(stage + r": (?:after repair on the extracted wires, )?(\d+) router violations, (\d+) antenna violations$", line)
    if match:
        violations = (int(match.group(1)), int(match.group(2)))
        continue
    match = re.match(stage + r": (\S+) (setup|hold) (\S+) WNS (-?[\d.]+) ns TNS (-?[\d.]+) ns$", line)
    if match:
        slacks.append(match.groups())
        continue
    if line.startswith(stage + ": "):
        print(f"check_route: FAIL, unread line: {line}")
        sys.exit(1)

misses = []
if violations is None:
    misses.append("no router violation count in the report")
elif violations != (0, 0):
    misses.append(f"{violations[0]} router violations, {violations[1]} antenna violations")
if not slacks:
    misses.append("no slack lines in the report")
for scene, kind, clock, wns, tns in slacks:
    if float(wns) < 0:
        misses.append(f"{kind} slack {wns} ns on {clock} in {scene}")

listed = [miss for miss in misses if stage in pending]
for miss in misses:
    print(f"check_route: {'listed' if listed else 'FAIL'}: {miss}")
print(f"check_route: {len(slacks)} slack lines read, {violations} violations")
if misses and not listed:
    sys.exit(1)
print("check_route: PASS")
