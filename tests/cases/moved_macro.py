#!/usr/bin/env python3
# Writes a copy of a DEF with one fixed object moved, which the frozen-layout check must reject:
#   macro  the first fakeram7_256x256 moves up by one row
#   strap  the first VDD stripe with a width shifts sideways by its own width
#   pin    the first signal pin moves along its edge by one row height
import re
import sys

PLACED = re.compile(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
STRIPE = re.compile(r"((?:\+ ROUTED|NEW) (\S+) ([1-9]\d*) \+ SHAPE STRIPE )\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")

mode, source, target = sys.argv[1:4]
if mode not in ("macro", "strap", "pin"):
    sys.exit(f"unknown mode {mode}: macro, strap or pin")


def move_macro(line, row):
    match = PLACED.search(line)
    if " fakeram7_256x256 " not in line or not match:
        return None
    y = int(match.group(3))
    line = line[:match.start(3)] + str(y + row) + line[match.end(3):]
    return line, f"macro {line.split()[1]} y {y} -> {y + row}"


def shift_strap(line):
    match = STRIPE.search(line)
    if not match:
        return None
    head, layer, width, x1, y1, x2, y2 = match.groups()
    width, x1, y1 = int(width), int(x1), int(y1)
    if x2 in ("*", str(x1)):
        moved = f"( {x1 + width} {y1} ) ( {x2 if x2 == '*' else x1 + width} {y2} )"
    elif y2 in ("*", str(y1)):
        moved = f"( {x1} {y1 + width} ) ( {x2} {y2 if y2 == '*' else y1 + width} )"
    else:
        return None
    line = line[:match.start()] + head + moved + line[match.end():]
    return line, f"VDD stripe on {layer} at ( {x1} {y1} ) shifted by {width}"


def move_pin(line, name, row, die):
    match = PLACED.search(line)
    if not match:
        return None
    x, y = int(match.group(2)), int(match.group(3))
    if x in (die[0], die[2]):
        moved = (x, y + row if y + row < die[3] else y - row)
    else:
        moved = (x + row if x + row < die[2] else x - row, y)
    line = line[:match.start(2)] + f"{moved[0]} {moved[1]}" + line[match.end(3):]
    return line, f"pin {name} ( {x} {y} ) -> ( {moved[0]} {moved[1]} )"


row_y = []
row = None
die = None
section = None
statement = None
signal_pin = None
done = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words[:1] == ["ROW"]:
            row_y.append(int(words[4]))
        elif words[:1] == ["DIEAREA"]:
            die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        elif words[:1] in (["COMPONENTS"], ["PINS"], ["SPECIALNETS"]):
            section = words[0]
            if row is None and len(row_y) > 1:
                row = min(abs(a - b) for a, b in zip(row_y, row_y[1:]) if a != b)
        elif words[:1] == ["END"]:
            section = None
        elif section and words[:1] == ["-"]:
            statement = words[1]
            signal_pin = section == "PINS" and "+ USE SIGNAL" in line

        if done is None:
            change = None
            if mode == "macro" and section == "COMPONENTS":
                change = move_macro(line, row)
            elif mode == "strap" and section == "SPECIALNETS" and statement == "VDD":
                change = shift_strap(line)
            elif mode == "pin" and section == "PINS" and signal_pin:
                change = move_pin(line, statement, row, die)
            if change:
                line, done = change
        writer.write(line)

if done is None:
    sys.exit(f"nothing to change for mode {mode} in {source}")
print(done)
