#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with sign-off's, by mode, corner and port class."""
import argparse
import statistics
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


def port_class(endpoint, startpoint):
    if startpoint.startswith(("in0_", "in1_")) and not startpoint.endswith("_ready"):
        return "ingress inputs"
    if endpoint.startswith(("out0_", "out1_")) and "/" not in endpoint:
        return "egress outputs"
    return None


def read_flow(path):
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("mode\t"):
        sys.exit(f"FAIL {path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL {path}:{number}: cannot parse '{line}'")
        mode, corner, side, slack, endpoint, startpoint = fields
        slacks[(mode, corner, side, endpoint)] = (float(slack), startpoint)
    return slacks


def read_signoff(folder, mode, corner):
    path = folder / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"FAIL {path}: missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL {path}:{number}: cannot parse a slack line")
        side, value, endpoint, startpoint = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
        key = (side, endpoint)
        if key not in slacks or value < slacks[key][0]:
            slacks[key] = (value, startpoint)
    if not slacks:
        sys.exit(f"FAIL {path}: no slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", type=Path, help="the flow's endpoint slack table")
    parser.add_argument("signoff", type=Path, help="sign-off's timing folder (build/signoff/NAME/timing)")
    parser.add_argument("--limit", type=float, default=2.0, help="ps, largest difference of a port class")
    parser.add_argument("--window", type=float, default=100.0,
                        help="ps, endpoints compared are those below this slack in the flow")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    failed = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'endpoints':>9} {'min':>7} {'p1':>7} {'median':>7} {'p99':>7} {'max':>7}"
          "   flow minus sign-off, ps")
    worst = {}
    # sign-off lists setup slack at SS and hold slack at every corner
    for mode, corner, side in (("func", "SS", "max"), ("func", "SS", "min"), ("func", "FF", "min"),
                               ("shift", "SS", "min"), ("shift", "FF", "min")):
        signoff = read_signoff(args.signoff, mode, corner)
        if True:
            differences = []
            for (flow_mode, flow_corner, flow_side, endpoint), (slack, startpoint) in flow.items():
                if (flow_mode, flow_corner, flow_side) != (mode, corner, side):
                    continue
                if (side, endpoint) not in signoff:
                    continue
                if slack < args.window:
                    differences.append(slack - signoff[(side, endpoint)][0])
                if mode != "func":
                    continue
                name = port_class(endpoint, startpoint)
                if name:
                    key = (name, corner, side)
                    previous = worst.get(key, (None, None))[0]
                    if previous is None or slack < previous:
                        worst[key] = (slack, endpoint)
            if not differences:
                failed.append(f"{mode} {corner} {SIDES[side]}: no endpoint matched")
                continue
            differences.sort()
            count = len(differences)
            print(f"{mode:6} {corner:6} {SIDES[side]:6} {count:9d} {differences[0]:7.1f} "
                  f"{differences[count // 100]:7.1f} {statistics.median(differences):7.1f} "
                  f"{differences[(99 * count) // 100]:7.1f} {differences[-1]:7.1f}")

    print()
    print(f"{'port class':16} {'corner':6} {'check':6} {'flow':>8} {'sign-off':>9} {'difference':>10}  endpoint")
    for mode, corner in (("func", "SS"), ("func", "FF")):
        signoff = read_signoff(args.signoff, mode, corner)
        for name, side in (("ingress inputs", "max"), ("ingress inputs", "min"),
                           ("egress outputs", "max"), ("egress outputs", "min")):
            if (corner, side) not in (("SS", "max"), ("FF", "min")):
                continue
            signoff_worst = None
            for (signoff_side, endpoint), (value, startpoint) in signoff.items():
                if signoff_side == side and port_class(endpoint, startpoint) == name:
                    if signoff_worst is None or value < signoff_worst[0]:
                        signoff_worst = (value, endpoint)
            flow_worst = worst.get((name, corner, side))
            if flow_worst is None or signoff_worst is None:
                failed.append(f"{name} {corner} {SIDES[side]}: missing in the flow or in sign-off")
                continue
            difference = flow_worst[0] - signoff_worst[0]
            print(f"{name:16} {corner:6} {SIDES[side]:6} {flow_worst[0]:8.1f} {signoff_worst[0]:9.1f} "
                  f"{difference:10.1f}  {flow_worst[1]}")
            if abs(difference) > args.limit:
                failed.append(f"{name} {corner} {SIDES[side]}: flow and sign-off differ by {difference:.1f} ps")
    for line in failed:
        print(f"FAIL {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
