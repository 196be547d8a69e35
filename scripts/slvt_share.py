#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")       # taps, fill and decap carry no logic


def masters_in_verilog(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def masters_in_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside and stripped.startswith("- "):
                masters.append(stripped.split()[2])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    reader = masters_in_def if arguments.design.endswith(".def") else masters_in_verilog
    masters = [m for m in reader(arguments.design) if CELL.search(m) and not m.startswith(PHYSICAL)]
    if not masters:
        print(f"FAIL no standard cells found in {arguments.design}")
        return 1

    flavors = Counter(CELL.search(m).group(1) for m in masters)
    share = 100.0 * flavors["SL"] / len(masters)
    print(f"{arguments.design}: {len(masters)} standard cells without taps and fill, "
          f"RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']}")
    print(f"SLVT share {share:.2f} %, limit {arguments.limit:.0f} %")
    if share > arguments.limit:
        print("FAIL SLVT share above the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
