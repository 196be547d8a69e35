#!/usr/bin/env python3
import argparse
import re
import sys


def mesh_stripes(def_path, layer):
    """{net: [(x0, y0, x1, y1) in um]} of the special stripes on one layer."""
    stripes = {}
    units = 1000.0
    net = None
    in_special = False
    pattern = re.compile(r"\b%s\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)" % layer)
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = pattern.search(line)
                if found and net:
                    x0, y0 = int(found.group(2)), int(found.group(3))
                    x1 = x0 if found.group(4) == "*" else int(found.group(4))
                    y1 = y0 if found.group(5) == "*" else int(found.group(5))
                    stripes.setdefault(net, []).append(
                        (min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units))
    return stripes


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", line)
            if found:
                return int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0
    raise SystemExit("no DIEAREA in " + def_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap, um")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    stripes = mesh_stripes(args.def_file, args.layer)
    nets = args.nets.split(",")
    for net in nets:
        if net not in stripes:
            sys.exit("no %s stripes of %s in %s" % (args.layer, net, args.def_file))

    # BUMP GRID
    # Each rail sits on its own square grid, and the second rail is offset by half a
    # pitch along x, so a row alternates the two rails. Both grids are centred on the die.
    columns = round(width / args.pitch)
    rows = round(height / args.pitch)
    x_start = (width - (columns - 0.5) * args.pitch) / 2
    y_start = (height - (rows - 1) * args.pitch) / 2
    half = args.pad / 2

    print("[power]")
    for index, net in enumerate(nets):
        points = []
        for row in range(rows):
            y = y_start + row * args.pitch
            for column in range(columns):
                x = x_start + column * args.pitch + index * args.pitch / 2
                # every stripe of the net under the pad, along the pad's length
                for x0, y0, x1, y1 in stripes[net]:
                    vertical = (x1 - x0) < (y1 - y0)
                    centre = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
                    across = x if vertical else y
                    if abs(centre - across) > half:
                        continue
                    steps = int(args.pad // args.step)
                    for index_along in range(steps + 1):
                        step = -half + 0.5 + index_along * (args.pad - 1.0) / steps
                        along = (y if vertical else x) + step
                        low, high = (y0, y1) if vertical else (x0, x1)
                        if low <= along <= high:
                            point = (centre, along) if vertical else (along, centre)
                            points.append('["%s", %.3f, %.3f]' % (args.layer, point[0], point[1]))
        print("# %s: %d bumps, %d feed points" % (net, rows * columns, len(points)))
        print("sources.%s = [" % net)
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
