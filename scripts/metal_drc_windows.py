#!/usr/bin/env python3
"""Which of the changed nets' wires lie in the windows that sign-off's DRC checked."""

import argparse
import pathlib
import re
import sys

import klayout.db as kdb


def window_boxes(folder, via_layers):
    """A window's GDS keeps whole the shapes that cross it, long wires and rails among them, so
    the window is taken as the extent of its vias, which are too small to reach out of it."""
    boxes = []
    paths = sorted(pathlib.Path(folder).glob("window*.gds"))
    for path in paths:
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            sys.exit(f"FAIL {path} has no top cell")
        box = kdb.DBox()
        for layer, datatype in via_layers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += top.dbbox_per_layer(index)
        if box.empty():
            print(f"{path.stem}: no via, taken as holding no changed wiring")
            continue
        boxes.append((path.stem, box.left, box.bottom, box.right, box.top))
    if not paths:
        sys.exit(f"FAIL no window GDS in {folder}")
    return boxes


def net_segments(def_path, names):
    """End points of each wire and via of the named nets, in um."""
    units = None
    segments = {name: [] for name in names}
    current = None
    point = re.compile(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("    - "):
                current = line.split()[1] if line.split()[1] in segments else None
            if current and ("ROUTED" in line or line.lstrip().startswith("NEW ")):
                x = y = None
                ends = []
                for px, py in point.findall(line):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    ends.append((x / units, y / units))
                if ends:
                    segments[current].append(ends)
            if current and line.rstrip().endswith(";"):
                current = None
    missing = [name for name, items in segments.items() if not items]
    if missing:
        sys.exit(f"FAIL no wiring read for {', '.join(missing)}")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_folder")
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("--via-layers", default="21/0,25/0,35/0,45/0,55/0,65/0",
                        help="GDS layers and datatypes of the vias V1 to V6")
    args = parser.parse_args()
    via_layers = [tuple(map(int, item.split("/"))) for item in args.via_layers.split(",")]
    names = [line.strip() for line in open(args.nets) if line.strip()]
    boxes = window_boxes(args.drc_folder, via_layers)
    segments = net_segments(args.def_file, names)

    def inside(x, y):
        return [name for name, left, bottom, right, top in boxes if left <= x <= right and bottom <= y <= top]

    covered_nets = 0
    total_points = 0
    total_checked = 0
    for name in names:
        ends = [end for shape in segments[name] for end in shape]
        checked = [end for end in ends if inside(*end)]
        windows = sorted({window for end in ends for window in inside(*end)})
        if checked:
            covered_nets += 1
        print(f"{name}: {len(checked)} of {len(ends)} wire and via points in checked windows"
              f"{' (' + ', '.join(windows) + ')' if windows else ''}")
        total_points += len(ends)
        total_checked += len(checked)
    print(f"{len(boxes)} windows checked; {covered_nets} of {len(names)} changed nets have wiring in them, "
          f"{total_checked} of {total_points} wire and via points")


if __name__ == "__main__":
    main()
