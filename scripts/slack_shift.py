#!/usr/bin/env python3
"""How far rerouting moved endpoint slacks: the slacks that a repair saw against the same endpoints
on the rerouted, extracted wires."""
import argparse
import sys
from pathlib import Path

CHECKS = (("func", "SS", "max", "setup"), ("func", "FF", "min", "hold"),
          ("shift", "SS", "max", "setup"), ("shift", "FF", "min", "hold"))


def read(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or not lines[0].startswith("mode\t"):
        sys.exit(f"FAIL {path}: missing or without its header line")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL {path}:{number}: cannot parse '{line}'")
        slacks[tuple(fields[0:3]) + (fields[4],)] = float(fields[3])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("repaired", type=Path)
    parser.add_argument("rerouted", type=Path)
    parser.add_argument("--window", type=float, default=100.0, help="ps, endpoints below this slack before")
    args = parser.parse_args()
    before = read(args.repaired)
    after = read(args.rerouted)

    print(f"{'mode':6} {'corner':6} {'check':6} {'endpoints':>9} {'moved':>6} {'min':>7} {'p1':>7} {'median':>7}"
          f" {'p99':>7} {'max':>7}   rerouted minus repaired, ps")
    compared = 0
    for mode, corner, side, check in CHECKS:
        shifts = []
        for key, slack in before.items():
            if key[:3] != (mode, corner, side) or slack >= args.window:
                continue
            # an endpoint that left the table improved beyond its window
            shifts.append(after[key] - slack if key in after else float("inf"))
        if not shifts:
            print(f"{mode:6} {corner:6} {check:6} {0:9d}")
            continue
        compared += len(shifts)
        shifts.sort()
        count = len(shifts)
        moved = sum(1 for shift in shifts if abs(shift) >= 0.05)
        print(f"{mode:6} {corner:6} {check:6} {count:9d} {moved:6d} {shifts[0]:7.1f} {shifts[count // 100]:7.1f} "
              f"{shifts[count // 2]:7.1f} {shifts[(99 * count) // 100]:7.1f} {shifts[-1]:7.1f}")
    if compared == 0:
        print("FAIL no endpoint to compare")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
