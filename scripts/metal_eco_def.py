#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


class DefError(Exception):
    pass


# DEF READING
def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def nets_section(lines, path):
    """Index of the NETS header and of END NETS, and the nets in file order."""
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line)), None)
    end = next((i for i, line in enumerate(lines) if line == "END NETS"), None)
    if start is None or end is None or end < start:
        raise DefError(f"{path}: no NETS section")
    declared = int(lines[start].split()[1])
    nets = {}
    order = []
    entry = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if entry is not None:
                raise DefError(f"{path}: net {entry[0]} has no closing ';'")
            name = line.split()[1]
            entry = (name, [line])
        elif entry is None:
            raise DefError(f"{path}: line outside a net: {line[:80]}")
        else:
            entry[1].append(line)
        if line.rstrip().endswith(";"):
            name, body = entry
            if name in nets:
                raise DefError(f"{path}: net {name} appears twice")
            nets[name] = body
            order.append(name)
            entry = None
    if entry is not None:
        raise DefError(f"{path}: net {entry[0]} has no closing ';'")
    if len(order) != declared:
        raise DefError(f"{path}: NETS declares {declared} nets, {len(order)} read")
    return start, end, nets, order


def read_net_names(path):
    names = [line.strip() for line in read_lines(path) if line.strip()]
    if not names:
        raise DefError(f"{path}: no net")
    return names


# NETS THAT ONLY LOST PINS
# Such a net keeps its released wiring, less the V1 via onto each pin that left it.
def read_dropped(path):
    kept = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            raise DefError(f"{path}:{number}: expected net, instance, pin, x, y and via")
        name, inst, pin, x, y, via = words
        pins, vias = kept.setdefault(name, ([], []))
        pins.append((inst, pin))
        vias.append((int(x), int(y), via))
    return kept


WIRE = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                  r"(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?(?: (RECT \([^)]*\)|\w+))?( ;)?\s*$")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def wire_elements(lines, name):
    """The wiring lines of a net as elements: layer, end points, via layers, patch."""
    first = next((i for i, line in enumerate(lines) if "+ ROUTED" in line), None)
    if first is None:
        raise DefError(f"net {name}: no wiring")
    elements = []
    for index in range(first, len(lines)):
        match = WIRE.match(lines[index])
        if not match:
            raise DefError(f"net {name}: unread wiring line: {lines[index].strip()[:80]}")
        _, _, layer, x1, y1, x2, y2, tail, _ = match.groups()
        start = (int(x1), int(y1))
        end = start if x2 is None else (start[0] if x2 == "*" else int(x2), start[1] if y2 == "*" else int(y2))
        via = None
        if tail and not tail.startswith("RECT"):
            layers = VIA_LAYERS.match(tail)
            if not layers:
                raise DefError(f"net {name}: via {tail} names no layers")
            via = (f"M{layers.group(1)}", f"M{layers.group(2)}")
        elements.append({"line": index, "layer": layer, "start": start, "end": end, "via": via,
                         "patch": bool(tail and tail.startswith("RECT")), "text": lines[index]})
    return first, elements


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and
            min(start[1], end[1]) <= point[1] <= max(start[1], end[1]) and
            (start[0] == end[0] or start[1] == end[1]))


def contacts(element):
    points = [(element["layer"], element["start"]), (element["layer"], element["end"])]
    if element["via"]:
        points += [(layer, element["end"]) for layer in element["via"]]
    return points


def touches(first, second):
    for layer, point in contacts(first):
        if layer == second["layer"] and on_segment(point, second["start"], second["end"]):
            return True
        if second["via"] and layer in second["via"] and point == second["end"]:
            return True
    return False


def read_pin_shapes(path):
    """Shapes above M1 of the pins that stay on a cut-back net: net, layer and corners."""
    shapes = {}
    if path is None:
        return shapes
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            raise DefError(f"{path}:{number}: expected net, layer and four coordinates")
        shapes.setdefault(words[0], []).append((words[1], *map(int, words[2:])))
    return shapes


def on_pin(element, shapes):
    for layer, x_min, y_min, x_max, y_max in shapes:
        if element["layer"] != layer:
            continue
        (x1, y1), (x2, y2) = element["start"], element["end"]
        if min(x1, x2) <= x_max and max(x1, x2) >= x_min and min(y1, y2) <= y_max and max(y1, y2) >= y_min:
            return True
    return False


def drop_pins_and_vias(lines, name, pins, vias, pin_shapes=()):
    """The net less its departed pins, their V1 vias and the wiring that then leads nowhere."""
    text = "\n".join(lines)
    for inst, pin in pins:
        token = f"( {inst} {pin} )"
        if text.count(token) != 1:
            raise DefError(f"net {name}: pin {inst}/{pin} found {text.count(token)} times")
        text = text.replace(token, "", 1)
    lines = text.split("\n")
    first, elements = wire_elements(lines, name)

    removed = set()
    for x, y, via in vias:
        hits = [i for i, element in enumerate(elements)
                if element["via"] == ("M1", "M2") and element["end"] == (x, y) and element["text"].find(via) >= 0]
        if len(hits) != 1:
            raise DefError(f"net {name}: V1 via at ({x} {y}) found {len(hits)} times")
        removed.add(hits[0])
    anchors = {i for i, element in enumerate(elements)
               if (element["via"] == ("M1", "M2") or on_pin(element, pin_shapes)) and i not in removed}
    neighbours = {i: {j for j in range(len(elements)) if j != i and (touches(elements[i], elements[j]) or
                                                                      touches(elements[j], elements[i]))}
                  for i in range(len(elements))}

    # Dead ends lose their wiring one element at a time: a wire with an end that no other wire
    # holds, a via with no wire on one of its layers, and a patch with no wire. Patches hold nothing.
    def holds(j, layer, point):
        element = elements[j]
        if element["via"] and layer in element["via"] and point == element["end"]:
            return True
        return element["layer"] == layer and on_segment(point, element["start"], element["end"])

    changed = True
    while changed:
        changed = False
        for i, element in enumerate(elements):
            if i in removed or i in anchors:
                continue
            live = neighbours[i] - removed
            wires = {j for j in live if not elements[j]["patch"]}
            dead = len(wires) == 0
            if element["start"] != element["end"]:
                dead = dead or any(not any(holds(j, element["layer"], point) for j in wires)
                                   for point in (element["start"], element["end"]))
            if element["via"] and not dead:
                dead = any(not any(holds(j, layer, element["end"]) for j in wires) for layer in element["via"])
            if dead:
                removed.add(i)
                changed = True

    # What stays must still join every pin that stays.
    reached = {min(anchors)} if anchors else set()
    frontier = list(reached)
    while frontier:
        i = frontier.pop()
        for j in neighbours[i] - removed - reached:
            reached.add(j)
            frontier.append(j)
    if not anchors or not anchors <= reached:
        raise DefError(f"net {name}: its wiring falls apart once the departed pins' vias are dropped")

    kept = [element for i, element in enumerate(elements) if i not in removed]
    wiring = []
    for number, element in enumerate(kept):
        line = element["text"].rstrip()
        if line.endswith(" ;"):
            line = line[:-2].rstrip()
        line = re.sub(r"^(\s*)(\+ ROUTED|NEW) ", r"\1+ ROUTED " if number == 0 else r"\1NEW ", line)
        wiring.append(line + (" ;" if number == len(kept) - 1 else ""))
    return lines[:first] + wiring, len(removed)


def prune(args):
    """A DEF whose nets that only lost pins are cut back as the splice cuts them."""
    lines = read_lines(args.source)
    start, end, nets, order = nets_section(lines, args.source)
    kept = read_dropped(args.dropped)
    shapes = read_pin_shapes(args.pins)
    body = []
    for name in order:
        if name in kept:
            net, count = drop_pins_and_vias(nets[name], name, [], kept[name][1], shapes.get(name, ()))
            print(f"{name}: {count} wiring elements dropped")
            body.extend(net)
        else:
            body.extend(nets[name])
    with open(args.pruned, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    return 0


# SPLICE
def splice(args):
    released = read_lines(args.released)
    start, end, nets, order = nets_section(released, args.released)
    _, _, routed, _ = nets_section(read_lines(args.routed), args.routed)
    changed = read_net_names(args.nets)
    for name in changed:
        if name not in routed:
            raise DefError(f"{args.routed}: no net {name}")
    added = [name for name in changed if name not in nets]
    kept = read_dropped(args.dropped) if args.dropped else {}
    shapes = read_pin_shapes(args.pins)
    body = []
    for name in order + added:
        if name in kept:
            body.extend(drop_pins_and_vias(nets[name], name, *kept[name], shapes.get(name, ()))[0])
        else:
            body.extend(routed[name] if name in changed else nets[name])
    header = f"NETS {len(order) + len(added)} ;"
    with open(args.patched, "w") as handle:
        handle.write("\n".join(released[:start] + [header] + body + released[end:]))
    print(f"spliced {len(changed) - len(added)} rerouted and {len(added)} new nets into {args.patched}")
    return 0


# ROUTING STATISTICS
def layer_range(text):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)-\1?(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"expected a layer range such as M2-M7, not {text}")
    prefix, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{prefix}{number}" for number in range(low, high + 1)]


def via_cut_layers(lef_path, def_lines):
    """Cut layer of every via that the technology LEF or the DEF's VIAS section defines."""
    cuts = {}
    via = None
    for line in read_lines(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
        elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d+", words[1]):
            cuts[via] = words[1]
        elif via and words[:1] == ["END"]:
            via = None
    in_vias = False
    for line in def_lines:
        if re.match(r"VIAS \d+ ;", line):
            in_vias = True
        elif line.startswith("END VIAS"):
            break
        elif in_vias and line.strip().startswith("- "):
            name = line.split()[1]
            cut = re.search(r"\+ LAYERS \S+ (V\d+) |\+ RECT (V\d+) ", line)
            if cut:
                cuts[name] = cut.group(1) or cut.group(2)
    return cuts


def routing_of(body, cuts):
    """Wire length in DEF units by layer, vias by cut layer, and shapes on layers outside the stack."""
    text = " ".join(line.strip() for line in body)
    wires = Counter()
    vias = Counter()
    layers = Counter()
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", text)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if points and points[-1] == "RECT":
                    layers[layer] += 1
                    points.pop()
                else:
                    x = points[-1][0] if values[0] == "*" and points else values[0]
                    y = points[-1][1] if values[1] == "*" and points else values[1]
                    points.append((int(x), int(y)))
                index = close + 1
                continue
            if word == "RECT":
                points.append("RECT")
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif word in cuts:
                vias[cuts[word]] += 1
            elif word not in (";", "TAPER", "VIRTUAL"):
                raise DefError(f"unknown via or keyword {word} on {layer}")
            index += 1
        segments = [p for p in points if p != "RECT"]
        for (x1, y1), (x2, y2) in zip(segments, segments[1:]):
            wires[layer] += abs(x2 - x1) + abs(y2 - y1)
            layers[layer] += 1
    return wires, vias, layers


# CHECK
def check(args):
    released = read_lines(args.released)
    patched = read_lines(args.patched)
    changed = read_net_names(args.nets)
    cuts = via_cut_layers(args.lef, patched)
    r_start, r_end, r_nets, _ = nets_section(released, args.released)
    p_start, p_end, p_nets, _ = nets_section(patched, args.patched)
    failures = []

    # outside the nets
    before = released[:r_start] + released[r_end:]
    after = patched[:p_start] + patched[p_end:]
    if before != after:
        first = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
        failures.append(f"outside NETS: the DEFs differ from line {first + 1} of the rest "
                        f"({before[first][:60] if first < len(before) else 'end'!r})")
    print(f"outside NETS: {'identical' if before == after else 'DIFFERENT'} ({len(before)} lines)")

    # nets
    names = set(r_nets) | set(p_nets)
    differing = sorted(name for name in names if r_nets.get(name) != p_nets.get(name))
    unlisted = [name for name in differing if name not in changed]
    print(f"nets: {len(r_nets)} released, {len(p_nets)} patched, {len(differing)} differ, "
          f"{len(unlisted)} of them outside the patch")
    for name in unlisted[:10]:
        state = "added" if name not in r_nets else "removed" if name not in p_nets else "rewired"
        failures.append(f"net {name} {state}, not in the patch")
    for name in changed:
        if name not in p_nets:
            failures.append(f"changed net {name} missing from {args.patched}")
        elif name not in differing:
            print(f"note: listed net {name} is unchanged")

    # wiring of the changed nets
    totals = Counter()
    for name in changed:
        if name not in p_nets:
            continue
        old_wires, old_vias, _ = routing_of(r_nets.get(name, []), cuts)
        wires, vias, layers = routing_of(p_nets[name], cuts)
        totals.update(vias)
        state = "new" if name not in r_nets else "rerouted"
        print(f"{name} ({state}):")
        print("  wire um  " + "  ".join(f"{layer} {length / 1000:.2f}" for layer, length in sorted(wires.items())))
        print("  vias     " + "  ".join(f"{cut} {count}" for cut, count in sorted(vias.items())))
        if name in r_nets:
            print("  released " + "  ".join(f"{cut} {count}" for cut, count in sorted(old_vias.items()))
                  + f", {sum(old_wires.values()) / 1000:.2f} um")
        for layer in layers:
            if layer not in args.metals:
                failures.append(f"{name}: wire or patch on {layer}, outside {args.metals[0]}-{args.metals[-1]}")
        for cut in vias:
            if cut not in args.cuts:
                failures.append(f"{name}: via on {cut}, outside {args.cuts[0]}-{args.cuts[-1]}")
        if not wires and not vias:
            failures.append(f"{name}: no wiring")
    print("vias of the changed nets: " + "  ".join(f"{cut} {count}" for cut, count in sorted(totals.items())))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("metal ECO DEF: only the patch's nets changed, on the allowed layers")
    return 0


def main():
    parser = argparse.ArgumentParser(description="changed nets of a metal-only patch in the released DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="the routed session's changed nets into a copy of the released DEF")
    for name in ("released", "routed", "nets", "patched"):
        command.add_argument(name)
    command.add_argument("--dropped", help="net, instance, pin, x, y and via of each V1 via to drop")
    command.add_argument("--pins", help="shapes above M1 of the pins that stay on those nets")
    command = commands.add_parser("prune", help="cut back the nets that only lost pins, for the routing session")
    for name in ("source", "dropped", "pruned"):
        command.add_argument(name)
    command.add_argument("--pins", help="shapes above M1 of the pins that stay on those nets")
    command = commands.add_parser("check", help="only the changed nets differ, on the allowed layers")
    for name in ("released", "patched", "nets"):
        command.add_argument(name)
    command.add_argument("--lef", required=True)
    command.add_argument("--metals", type=layer_range, default=layer_range("M2-M7"))
    command.add_argument("--cuts", type=layer_range, default=layer_range("V1-V6"))
    args = parser.parse_args()
    try:
        return {"splice": splice, "prune": prune, "check": check}[args.command](args)
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
