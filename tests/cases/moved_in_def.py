#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("cell", "wire"):
    sys.exit("usage: moved_in_def.py cell|wire NAME SOURCE.def TARGET.def\n"
             "  cell: the component moves right by a site (54 nm)\n"
             "  wire: the net's first wire moves up by 36 nm")
mode, name, source, target = sys.argv[1:5]

PLACED = re.compile(r"(\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))")
WIRE = re.compile(r"(\+ ROUTED \S+ \( -?\d+ )(-?\d+)( \))")

with open(source) as handle:
    lines = handle.read().split("\n")

section = None
owner = None
done = None
for index, line in enumerate(lines):
    if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    if line.startswith("    - "):
        owner = line.split()[1]
    if owner != name:
        continue
    if mode == "cell" and section == "COMPONENTS":
        match = PLACED.search(line)
        if match:
            x = int(match.group(2))
            lines[index] = line[:match.start(2)] + str(x + 54) + line[match.end(2):]
            done = f"component {name} x {x} -> {x + 54}"
    elif mode == "wire" and section == "NETS":
        match = WIRE.search(line)
        if match:
            y = int(match.group(2))
            lines[index] = line[:match.start(2)] + str(y + 36) + line[match.end(2):]
            done = f"net {name} first wire y {y} -> {y + 36}"
    if done:
        break

if not done:
    sys.exit(f"no placed component or routed net {name} in {source}")
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(done)
