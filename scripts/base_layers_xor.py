#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CheckError(Exception):
    pass


# The layer properties list the layers bottom up (well, fin, gate, ..., V0, M1, V1, M2), so the
# base layers are the entries up to the last one of the top layer.
def base_layers(lyp_path, top_layer):
    entries = []
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match:
            continue
        # names read "19   / 0     M1 drawing"
        words = name.replace("/", " ").split()
        layer_name = words[2] if len(words) > 2 else name
        entries.append((layer_name, int(match.group(1)), int(match.group(2)), name))
    last = max((i for i, entry in enumerate(entries) if entry[0] == top_layer), default=None)
    if last is None:
        raise CheckError(f"{lyp_path}: no layer {top_layer}")
    return entries[:last + 1]


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}") from error
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files on a layer and all below it; "
                                     "exit 1 if any differs, 2 if the check can't run")
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--top-layer", default="M1")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        layers = base_layers(args.lyp, args.top_layer)
        released, released_top = read_layout(args.released)
        patched, patched_top = read_layout(args.patched)
    except (CheckError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL {error}")
        return 2
    print(f"layers up to {args.top_layer} from {args.lyp}: "
          + ", ".join(f"{name} {layer}/{datatype}" for name, layer, datatype, _ in layers))

    # Deep regions keep the cell hierarchy, so identical instances cancel without flattening.
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing = 0
    shapes_seen = 0
    for name, layer, datatype, label in layers:
        info = db.LayerInfo(layer, datatype)
        regions = []
        for layout, top in ((released, released_top), (patched, patched_top)):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        count = regions[0].count()
        shapes_seen += count
        xor = regions[0] ^ regions[1]
        area = xor.area() * released.dbu ** 2
        flat = xor.count()
        purpose = label.replace("/", " ").split()[3:]
        print(f"{name:<5} {layer:>3}/{datatype:<3} {' '.join(purpose):<9} released shapes {count:>9}  xor polygons {flat:>6}  area {area:.6f} um2")
        if not xor.is_empty():
            differing += 1
            for polygon in list(xor.each())[:3]:
                box = polygon.bbox()
                box = box.to_dtype(released.dbu)
                print(f"  at ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um")

    if shapes_seen == 0:
        print(f"FAIL {args.released} has no shape on the layers up to {args.top_layer}")
        return 2
    if differing:
        print(f"FAIL {differing} of {len(layers)} layers up to {args.top_layer} differ")
        return 1
    print(f"base layers: {len(layers)} layers up to {args.top_layer} are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
