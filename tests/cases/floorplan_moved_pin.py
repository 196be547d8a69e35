#!/usr/bin/env python3
# Writes a copy of a placed DEF with in0_valid moved to the east edge, which the
# floorplan check must reject (ingress pins belong on the west upper half).
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pin = re.compile(r"(- in0_valid \+ NET in0_valid .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.S)
if not pin.search(text):
    sys.exit("in0_valid has no placed pin in " + source)
text = pin.sub(lambda match: f"{match.group(1)}{die[2]} {die[3] // 4}{match.group(4)}", text, count=1)

with open(target, "w") as handle:
    handle.write(text)
