#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

CELL_NAME = re.compile(r"^(?P<function>[A-Z][A-Za-z0-9]*?)x(?P<drive>p?\d+(?:p\d+)?[a-z]*)_ASAP7_75t_(?P<vt>R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUP_NAME = re.compile(r"^(?P<prefix>[A-Za-z]+_)(?P<group>g\d+)_(?P<function>[a-z0-9]+)(?:_(?P<index>\d+))?$")
CONTROL_MAX_UM = 30.0
AREA_SHARE = (0.01, 0.03)


class CheckError(Exception):
    pass


# INPUTS
def read_list(path):
    """Spare list: name master x y orient status, one a line."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # a spare in use carries the function that it serves after its six fields
            if len(words) < 6 or (len(words) > 6 and words[6] != "serves"):
                raise CheckError(f"{path}:{number}: expected six fields, read {len(words)}")
            name, master, x, y, orient, status = words[:6]
            if name in spares:
                raise CheckError(f"{path}:{number}: {name} is listed twice")
            spares[name] = (master, float(x), float(y), orient, status)
    if not spares:
        raise CheckError(f"{path}: no spare listed")
    return spares


def read_cells(path):
    data = {"group": [], "master": {}, "cell_area": None, "register": [], "pin": [], "power": {}, "clock_pin": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "group" and len(words) == 4:
                    data["group"].append((words[1], words[2], int(words[3])))
                elif kind == "master" and len(words) == 4:
                    data["master"][words[1]] = (float(words[2]), float(words[3]))
                elif kind == "cell_area" and len(words) == 2:
                    data["cell_area"] = float(words[1])
                elif kind == "register" and len(words) == 6:
                    data["register"].append((words[1], words[2], float(words[3]), float(words[4]), words[5]))
                elif kind == "pin" and len(words) == 6:
                    data["pin"].append((words[1], words[2], words[3], int(words[4]), words[5]))
                elif kind == "clock_pin" and len(words) == 3:
                    data["clock_pin"][words[1]] = float(words[2])
                elif kind == "power" and len(words) == 5:
                    data["power"][words[1]] = tuple(float(value) for value in words[2:])
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    for key in ("group", "master", "register"):
        if not data[key]:
            raise CheckError(f"{path}: no {key} lines")
    if data["cell_area"] is None:
        raise CheckError(f"{path}: no cell_area line")
    return data


def read_banned(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


# GROUPS
def groups_of(spares, contents):
    """Complete groups and their centres, from the listed places and the masters' sizes."""
    wanted = Counter()
    masters = {}
    for function, master, count in contents:
        wanted[function] += count
        masters[function] = master
    members = defaultdict(list)
    faults = []
    for name, (master, x, y, _orient, _status) in spares.items():
        match = GROUP_NAME.match(name)
        if not match:
            faults.append(f"{name} does not follow the spare naming")
            continue
        function = match.group("function")
        if masters.get(function) != master:
            faults.append(f"{name} is {master}, the group plan gives {masters.get(function)}")
        members[match.group("group")].append((function, master, x, y))
    return members, wanted, faults


def centre(cells, sizes):
    xs = [x + sizes[master][0] / 2 for _function, master, x, _y in cells]
    ys = [y + sizes[master][1] / 2 for _function, master, _x, y in cells]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


# COMPARISON
def compare(spares, reference, fields, label):
    faults = []
    for name in sorted(set(spares) | set(reference)):
        if name not in spares:
            faults.append(f"{name} of {label} is missing")
        elif name not in reference:
            faults.append(f"{name} is not in {label}")
        else:
            before, after = reference[name], spares[name]
            if before[0] != after[0]:
                faults.append(f"{name} was {before[0]} in {label}, is {after[0]}")
            elif fields == "place" and before[1:4] != after[1:4]:
                faults.append(f"{name} moved from {before[1]:.3f} {before[2]:.3f} {before[3]} in {label} "
                              f"to {after[1]:.3f} {after[2]:.3f} {after[3]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="the stage's cells file from flow/spare_report.tcl")
    parser.add_argument("spares", help="the stage's spare list")
    parser.add_argument("--reference", help="an earlier spare list to compare with")
    parser.add_argument("--same", choices=("master", "place"), default="place",
                        help="what must equal the reference: name and master, or also the place")
    parser.add_argument("--banned", help="the kit update's list of banned cells")
    parser.add_argument("--supply", type=float, default=0.7, help="V at TT")
    parser.add_argument("--period", type=float, default=0.952, help="clock period in ns")
    parser.add_argument("--routed", action="store_true", help="every spare pin needs an access point "
                        "and every tie net its wiring")
    arguments = parser.parse_args()

    try:
        data = read_cells(arguments.cells)
        spares = read_list(arguments.spares)
        reference = read_list(arguments.reference) if arguments.reference else None
        banned = read_banned(arguments.banned) if arguments.banned else None
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 2

    faults = []
    members, wanted, naming = groups_of(spares, data["group"])
    faults += naming

    # CONTENTS
    by_type = Counter()
    area = 0.0
    for name, (master, *_rest) in spares.items():
        match = CELL_NAME.match(master)
        if not match:
            faults.append(f"{name}: cannot read the master name {master}")
            continue
        by_type[(match.group("function"), match.group("drive"), VT_NAMES[match.group("vt")])] += 1
        if master not in data["master"]:
            faults.append(f"{name}: no size for {master}")
            continue
        width, height = data["master"][master]
        area += width * height
        if match.group("vt") == "SL":
            faults.append(f"{name} is SLVT")
        if banned is not None and master in banned:
            faults.append(f"{name} is {master}, which the kit update bans")
    print(f"spares: {len(spares)} cells in {len(members)} groups")
    print("function drive vt count")
    for (function, drive, vt), count in sorted(by_type.items()):
        print(f"  {function:8s} x{drive:5s} {vt:5s} {count:5d}")

    complete = {}
    for group, cells in sorted(members.items()):
        found = Counter(function for function, *_rest in cells)
        sized = all(master in data["master"] for _function, master, _x, _y in cells)
        if found != wanted:
            faults.append(f"group {group} is incomplete: {dict(found)} against {dict(wanted)}")
        elif not sized:
            faults.append(f"group {group} has a cell of unknown size")
        else:
            complete[group] = centre(cells, data["master"])
    if not complete:
        faults.append("no complete group")

    share = area / data["cell_area"]
    print(f"area: {area:.1f} um2 of {data['cell_area']:.1f} um2 standard-cell area, {100 * share:.2f}% "
          f"({100 * area / (data['cell_area'] - area):.2f}% of the cells without the spares)")
    if not AREA_SHARE[0] <= share <= AREA_SHARE[1]:
        faults.append(f"spare area {100 * share:.2f}% lies outside {100 * AREA_SHARE[0]:.0f}% to "
                      f"{100 * AREA_SHARE[1]:.0f}%")

    # DISTANCES
    if complete:
        centres = list(complete.values())
        by_unit = defaultdict(list)
        for kind, unit, x, y, _name in data["register"]:
            gap = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            by_unit[(kind, unit)].append(gap)
        print("distance from a unit's registers to the nearest complete group (um)")
        print("  kind     unit            registers  median   95th    max")
        for (kind, unit), gaps in sorted(by_unit.items()):
            worst = max(gaps)
            print(f"  {kind:8s} {unit:15s} {len(gaps):9d} {statistics.median(gaps):7.1f} "
                  f"{percentile(gaps, 0.95):6.1f} {worst:6.1f}")
            if kind == "control" and worst > CONTROL_MAX_UM:
                faults.append(f"a register of {unit} lies {worst:.1f} um from the nearest group, over "
                              f"{CONTROL_MAX_UM:.0f} um")

    # POWER
    if data["power"]:
        missing = sorted(set(spares) - set(data["power"]))
        if missing:
            faults.append(f"no power figure for {len(missing)} spares, such as {missing[0]}")
        leakage = sum(power[2] for power in data["power"].values())
        flops = [name for name in data["power"] if GROUP_NAME.match(name)
                 and GROUP_NAME.match(name).group("function") == "flop"]
        clock = sum(data["power"][name][0] + data["power"][name][1] for name in flops)
        # C V^2 f at the clock pins, in fF, V and GHz
        pins = sum(data["clock_pin"].values())
        pin_power = pins * 1e-15 * arguments.supply ** 2 * 1e9 / arguments.period
        if len(data["clock_pin"]) != len(flops):
            faults.append(f"{len(data['clock_pin'])} clock pins for {len(flops)} spare flip-flops")
        print(f"power at TT: leakage {1e6 * leakage:.3f} uW; flip-flops' own {1e6 * clock:.3f} uW and "
              f"their clock pins' {pins:.1f} fF {1e6 * pin_power:.3f} uW ({len(flops)} flip-flops); "
              f"total {1e6 * (leakage + clock + pin_power):.3f} uW")

    # PINS AND TIES
    if arguments.routed:
        if not data["pin"]:
            faults.append("no pin lines for a routed stage")
        pins = [pin for pin in data["pin"] if pin[0] in spares]
        without = [f"{inst}/{pin}" for inst, pin, _net, points, _routed in pins if points == 0]
        tie_nets = {net: routed for _inst, _pin, net, _points, routed in pins if net.endswith("_tie")}
        unrouted = sorted(net for net, routed in tie_nets.items() if routed != "routed")
        print(f"pins: {len(pins)} spare pins, {len(pins) - len(without)} with an access point; "
              f"tie nets: {len(tie_nets)}, {len(tie_nets) - len(unrouted)} routed")
        if without:
            faults.append(f"{len(without)} spare pins without an access point, such as {without[0]}")
        if unrouted:
            faults.append(f"{len(unrouted)} tie nets without wiring, such as {unrouted[0]}")
        if len(tie_nets) != len(members):
            faults.append(f"{len(tie_nets)} tie nets for {len(members)} groups")

    # AGAINST AN EARLIER LIST
    if reference is not None:
        differences = compare(spares, reference, arguments.same, arguments.reference)
        what = "name, master and place" if arguments.same == "place" else "name and master"
        print(f"against {arguments.reference}: {len(reference)} spares, {len(differences)} differ in {what}")
        faults += differences

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    if faults:
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
