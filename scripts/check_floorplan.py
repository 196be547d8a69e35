#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

SLICE_MACRO = "fakeram7_256x256"
TABLE_MACRO = "fakeregfile_128x64"
SCAN_CHAINS = 8
CORE_CHAINS = 7
UTILIZATION_TOLERANCE = 1.0      # percentage points round the flow's setting
CHANNEL_TOLERANCE = 0.5          # um below the flow's channel widths
CHANNEL_DENSITY_SLACK = 10.0     # percentage points over the global placement limit
CLOCK_PIN_TOLERANCE = 2.0        # um from the middle of the south edge
SIGNAL_TOP_LAYER = 7
POWER_LAYERS = {"M8", "M9"}
BUFFER_INPUTS = {"A"}            # buffers and inverters that repair puts in a chain


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# SETTINGS
def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def number(settings, name):
    return float(settings[name])


# LEF
def read_lef_sizes(paths):
    sizes = {}
    pin_x = defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        use_signal = True
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    use_signal = True
                elif words[0] == "USE" and pin:
                    use_signal = words[1] == "SIGNAL"
                elif words[0] == "RECT" and pin and use_signal:
                    pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_x


# DEF
def def_statements(lines, section):
    inside = False
    statement = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(section + " "):
            inside = True
            continue
        if stripped.startswith("END " + section):
            return
        if not inside:
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set)}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [float(v) for v in re.findall(r"-?\d+", line)]
            design["die"] = values[:4]
    dbu = design["dbu"]
    design["die"] = [v / dbu for v in design["die"]]

    for statement in def_statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.group(1), float(place.group(2)) / dbu, float(place.group(3)) / dbu, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    for statement in def_statements(lines, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / dbu if place else None,
            "y": float(place.group(3)) / dbu if place else None,
            "special": "+ SPECIAL" in statement,
        }

    for statement in def_statements(lines, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement)
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split(" + ")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", rest))
        design["nets"][name] = {"connections": connections, "layers": layers}

    for statement in def_statements(lines, "SPECIALNETS"):
        match = re.match(r"- (\S+)(.*)", statement)
        name, rest = match.groups()
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", rest):
            design["special_layers"][layer].add(name)

    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def is_macro(master):
    return master in (SLICE_MACRO, TABLE_MACRO)


def is_tap(master):
    return master.startswith("TAPCELL")


def area(master, sizes):
    width, height = sizes[master]
    return width * height


# UTILIZATION
def check_start_utilization(design, sizes, settings, failures):
    die = design["die"]
    margin = number(settings, "core_margin")
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = sum(area(c["master"], sizes) for c in design["components"].values() if not is_tap(c["master"]))
    utilization = 100.0 * used / core
    target = 100.0 * number(settings, "start_utilization")
    failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"utilization at the start is {utilization:.1f} %, the setting is {target:.1f} %")
    print(f"utilization at the start (cells and macros over core): {utilization:.1f} %")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    failures.check(abs(aspect - number(settings, "aspect_ratio")) < 0.02,
                   f"outline is {aspect:.3f} east-west over north-south")
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")


# PLACEMENT AND KEEP-OUTS
def check_placement(design, sizes, settings, failures):
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    failures.check(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
    halo = number(settings, "slice_halo")
    keepouts = []
    for name, component in design["components"].items():
        if is_macro(component["master"]) and component["x"] is not None:
            box = box_of(component, sizes)
            keepouts.append((name, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))
    intruders = []
    for name, component in design["components"].items():
        if is_macro(component["master"]) or component["x"] is None:
            continue
        box = box_of(component, sizes)
        for macro, keepout in keepouts:
            if overlap(box, keepout) > 1e-6:
                intruders.append(f"{name} in the halo of {macro}")
    failures.check(not intruders, f"{len(intruders)} cells inside macro halos, such as {intruders[:3]}")


def check_channels(design, sizes, settings, channels, failures):
    limit = number(settings, "channel_max_density")
    halo = number(settings, "slice_halo")
    for west, east in channels:
        west_box = box_of(design["components"][west], sizes)
        east_box = box_of(design["components"][east], sizes)
        region = [west_box[2] + halo, west_box[1], east_box[0] - halo, west_box[3]]
        filled_area = sum(overlap(box_of(c, sizes), region) for c in design["components"].values()
                          if c["x"] is not None and not is_macro(c["master"]))
        filled = 100.0 * filled_area / ((region[2] - region[0]) * (region[3] - region[1]))
        print(f"channel east of {west}: {filled:.1f} % filled, limit {limit:.0f} %")
        failures.check(filled <= limit + CHANNEL_DENSITY_SLACK,
                       f"channel east of {west} is {filled:.1f} % full against {limit:.0f} %")


# MACROS
def check_macro_pairs(design, sizes, pin_x, master, channel, strap_pitch, failures):
    names = sorted((n for n, c in design["components"].items() if c["master"] == master), key=natural_key)
    width = sizes[master][0]
    pins_west_in_r0 = max(pin_x[master]) < width / 2
    failures.check(len(names) % 2 == 0 and names, f"{len(names)} instances of {master}")
    pairs = []
    for index in range(0, len(names) - 1, 2):
        pairs.append((names[index], names[index + 1]))
        west, east = design["components"][names[index]], design["components"][names[index + 1]]
        for name, component, side in ((names[index], west, "east"), (names[index + 1], east, "west")):
            mirrored = component["orient"] in ("FN", "S")
            faces = "west" if pins_west_in_r0 != mirrored else "east"
            failures.check(faces == side, f"{name} ({component['orient']}) has its pins on the {faces}, not the {side}")
        gap = east["x"] - (west["x"] + width)
        failures.check(channel - CHANNEL_TOLERANCE <= gap <= channel + strap_pitch,
                       f"channel between {names[index]} and {names[index + 1]} is {gap:.2f} um, not {channel} to {channel + strap_pitch}")
        failures.check(abs(west["y"] - east["y"]) < 1e-3, f"{names[index]} and {names[index + 1]} are not level")
    return names, pairs


def check_macros(design, sizes, pin_x, settings, failures):
    die = design["die"]
    # a channel may widen by up to one strap pitch, to keep the pin edges clear of the M5 straps
    pitch = number(settings, "strap5_pitch")
    slices, slice_pairs = check_macro_pairs(design, sizes, pin_x, SLICE_MACRO, number(settings, "slice_channel"), pitch, failures)
    tables, table_pairs = check_macro_pairs(design, sizes, pin_x, TABLE_MACRO, number(settings, "table_channel"), pitch, failures)
    failures.check(len(slices) == 6, f"{len(slices)} slice macros, not 6")
    failures.check(len(tables) == 4, f"{len(tables)} table macros, not 4")
    middle = (die[1] + die[3]) / 2
    for name in slices:
        component = design["components"][name]
        centre = component["y"] + sizes[SLICE_MACRO][1] / 2
        failures.check(abs(centre - middle) < 1.0, f"{name} is centred at y {centre:.1f}, not across the middle")
    for name in tables:
        component = design["components"][name]
        failures.check(component["x"] > (die[0] + die[2]) / 2 and component["y"] < middle / 2,
                       f"{name} is not in the south-east")
    print(f"macros: {len(slices)} slices in {len(slices) // 2} facing pairs, {len(tables)} tables in {len(tables) // 2}")
    return slice_pairs + table_pairs


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# PINS
def check_pins(design, settings, failures):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    horizontal = settings["pin_layers_horizontal"].split()
    vertical = settings["pin_layers_vertical"].split()
    clock = settings["clock_port"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if name.startswith("in"):
            ok = abs(pin["x"] - die[0]) < 0.5 and pin["y"] >= middle and pin["layer"] in horizontal
            side = "west upper half"
        elif name.startswith("out"):
            ok = abs(pin["x"] - die[2]) < 0.5 and pin["y"] <= middle and pin["layer"] in horizontal
            side = "east lower half"
        else:
            ok = abs(pin["y"] - die[1]) < 0.5 and pin["layer"] in vertical
            side = "south edge"
        if not ok:
            misplaced.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) on {pin['layer']}, not on the {side}")
    failures.check(not misplaced, f"{len(misplaced)} pins off their side, such as {misplaced[:3]}")
    clock_pin = design["pins"].get(clock)
    if failures.check(clock_pin is not None, f"no pin {clock}"):
        failures.check(abs(clock_pin["x"] - (die[0] + die[2]) / 2) <= CLOCK_PIN_TOLERANCE,
                       f"{clock} at x {clock_pin['x']:.2f}, not at the middle of the south edge")
    print(f"pins: {len(design['pins'])} checked for their sides")


# SCAN CHAINS
def check_scan(design, settings, failures):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    for net, data in design["nets"].items():
        for owner, pin in data["connections"]:
            pin_net[(owner, pin)] = net
            loads[net].append((owner, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    port_of_net = defaultdict(set)
    for name, net in port_net.items():
        port_of_net[net].add(name)
    driver = {}
    for net, connections in loads.items():
        for owner, pin in connections:
            if owner != "PIN" and pin in ("Y", "QN", "GCLK", "Q"):
                driver[net] = (owner, pin)

    def clock_port(net, depth=0):
        for port in port_of_net.get(net, ()):
            return port
        if net not in driver or depth > 64:
            return None
        owner, _ = driver[net]
        master = components[owner]["master"]
        for pin in ("CLK", "A"):
            if (owner, pin) in pin_net and (master.startswith(("ICG", "BUF", "INV", "CKINV", "HB"))):
                return clock_port(pin_net[(owner, pin)], depth + 1)
        return None

    def next_links(net):
        """The SI pins and scan_out ports that a net reaches through buffers and inverters."""
        found, ports, frontier, seen = [], [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            ports.extend(p for p in port_of_net.get(current, ()) if p.startswith("scan_out"))
            for owner, pin in loads[current]:
                if owner == "PIN":
                    continue
                if pin == "SI":
                    found.append(owner)
                elif pin in BUFFER_INPUTS and components[owner]["master"].startswith(("BUF", "INV", "HB")):
                    output = pin_net.get((owner, "Y"))
                    if output:
                        frontier.append(output)
        return found, ports

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    kept = settings["scan_kept_flops"].split()
    other_flops = [n for n, c in components.items()
                   if c["master"].startswith(("DFF", "DHL", "DLL"))
                   and not any(fnmatch.fnmatchcase(n, pattern) for pattern in kept)]
    failures.check(not other_flops, f"{len(other_flops)} flops are not scan flops, such as {other_flops[:3]}")

    sync_pattern = settings["scan_sync_first"]
    core_clock, apb_clock = settings["scan_core_clock"], settings["scan_apb_clock"]
    stitched = set()
    for index in range(SCAN_CHAINS):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if not failures.check(scan_in in port_net and scan_out in port_net, f"chain {index} has no scan ports"):
            continue
        chain = []
        net = port_net[scan_in]
        while True:
            flops, ports = next_links(net)
            if not flops:
                failures.check(ports == [scan_out], f"chain {index} ends at {ports or 'nothing'}, not at {scan_out}")
                break
            if not failures.check(len(flops) == 1 and flops[0] not in stitched,
                                  f"chain {index} forks or loops at {flops[:2]}"):
                break
            stitched.add(flops[0])
            chain.append(flops[0])
            net = pin_net.get((flops[0], "QN"))
            if not failures.check(net is not None, f"{flops[0]} drives nothing"):
                break
        expected = core_clock if index < CORE_CHAINS else apb_clock
        clocks = {clock_port(pin_net.get((flop, "CLK"))) for flop in chain}
        failures.check(clocks == {expected}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected}")
        if chain:
            failures.check(not fnmatch.fnmatchcase(chain[-1], sync_pattern),
                           f"chain {index} ends on synchronizer stage {chain[-1]}")
        print(f"chain {index}: {len(chain)} flops on {expected}")
    missing = scan_flops - stitched
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")


# LAYERS
def layer_number(layer):
    match = re.match(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def check_layers(design, settings, failures):
    failures.check(settings.get("route_max") == f"M{SIGNAL_TOP_LAYER}", f"route_max is {settings.get('route_max')}")
    failures.check(settings.get("signal_layers") == f"M1-M{SIGNAL_TOP_LAYER}",
                   f"signal_layers is {settings.get('signal_layers')}")
    failures.check(set(settings.get("power_layers", "").split()) == POWER_LAYERS,
                   f"power_layers is {settings.get('power_layers')}")
    high_pins = [n for n, p in design["pins"].items() if not p["special"] and layer_number(p["layer"]) > SIGNAL_TOP_LAYER]
    failures.check(not high_pins, f"signal pins above M{SIGNAL_TOP_LAYER}: {high_pins[:3]}")
    high_nets = [n for n, d in design["nets"].items() if any(layer_number(l) > SIGNAL_TOP_LAYER for l in d["layers"])]
    failures.check(not high_nets, f"signal nets routed above M{SIGNAL_TOP_LAYER}: {high_nets[:3]}")
    for layer in POWER_LAYERS:
        nets = design["special_layers"].get(layer, set())
        failures.check(nets == {"VDD", "VSS"}, f"{layer} carries {sorted(nets) or 'nothing'}, not the VDD and VSS mesh")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start-def", help="DEF after the floorplan and scan swap (default: scan_swap.def beside the placed DEF)")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    lefs = [os.path.join(arguments.lef_dir, name) for name in sorted(os.listdir(arguments.lef_dir))
            if name.startswith("asap7sc7p5t_28_") or name in (SLICE_MACRO + ".lef", TABLE_MACRO + ".lef")]
    sizes, pin_x = read_lef_sizes(lefs)

    failures = Failures()
    start = read_def(arguments.start_def or os.path.join(os.path.dirname(arguments.placed), "scan_swap.def"))
    check_start_utilization(start, sizes, settings, failures)
    placed = read_def(arguments.placed)
    check_placement(placed, sizes, settings, failures)
    channels = check_macros(placed, sizes, pin_x, settings, failures)
    check_channels(placed, sizes, settings, channels, failures)
    check_pins(placed, settings, failures)
    check_scan(placed, settings, failures)
    check_layers(placed, settings, failures)

    for item in failures.items:
        print(f"FAIL {item}")
    print("floorplan check: " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
