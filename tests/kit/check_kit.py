#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.10, 6: 1.06, 7: 1.06, 8: 1.0, 9: 1.0, 10: 1.0}
AVERAGE_FACTOR = 1.10
MARK = "dont_use : true ;"

results = []


def report(passed, text):
    results.append(passed)
    print(("PASS " if passed else "FAIL ") + text)


def check(name, function):
    try:
        function()
    except Exception as error:
        report(False, f"{name}: cannot check: {error}")


def liberty_name(group, vt, corner):
    suffix = "lib" if group == "SEQ" else "lib.gz"
    return f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{GROUPS[group]}.{suffix}"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


# Printed values carry six digits or so. A value is right when it lies within half a unit of
# its own last digit of the exact product, and within 1e-5 of it.
def close_to(token, expected):
    mantissa, _, exponent = token.lower().partition("e")
    decimals = len(mantissa.split(".")[1]) if "." in mantissa else 0
    error = abs(float(token) - expected)
    if float(token) == 0.0:
        return expected == 0.0
    return error <= 0.5 * 10.0 ** (int(exponent or 0) - decimals) * (1 + 1e-9) and error <= 1e-5 * abs(expected)


# FILES READ BY THE LAYOUT SCRIPTS
def check_files(copy):
    wanted = ["lef/asap7_tech_1x_201209.lef", "KLayout/asap7.lyt",
              "lib/NLDM/fakeram7_256x256.lib", "lib/NLDM/fakeregfile_128x64.lib",
              "lef/fakeram7_256x256.lef", "lef/fakeregfile_128x64.lef"]
    for flavor in ("R", "L", "SL"):
        wanted += [f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef", f"gds/asap7sc7p5t_28_{flavor}_220121a.gds"]
    written = ["setRC.tcl", "rcx_patterns.rules"] + [liberty_name(group, vt, corner)
                                                    for group in GROUPS for vt in VTS for corner in CORNERS]
    missing = [path for path in wanted + written if not os.path.isfile(os.path.join(copy, path))]
    linked = [path for path in written if os.path.islink(os.path.join(copy, path))]
    report(not missing and not linked,
           f"files: {len(wanted + written)} read by the layout and GDS scripts, {len(missing)} missing, "
           f"{len(linked)} changed files left as links {(missing + linked)[:3]}")


# LAYER RC
def set_rc_values(path):
    layers, averages, others = {}, {}, []
    with open(path) as handle:
        for line in handle:
            layer = re.match(r"\s*set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
            average = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
            if layer:
                layers[int(layer.group(1))] = (layer.group(2), layer.group(3))
            elif average:
                averages[average.group(1)] = (average.group(2), average.group(3))
            elif "-capacitance" in line and not line.lstrip().startswith("#"):
                raise ValueError(f"unparsed line {line.strip()}")
            else:
                others.append(line)
    return layers, averages, others


def check_set_rc(installed, copy):
    old_layers, old_averages, old_others = set_rc_values(os.path.join(installed, "setRC.tcl"))
    new_layers, new_averages, new_others = set_rc_values(os.path.join(copy, "setRC.tcl"))
    if sorted(old_layers) != sorted(new_layers) or sorted(old_averages) != sorted(new_averages) or not old_layers:
        raise ValueError("layers differ between the kit and the copy")
    rows = [(f"M{layer}", FACTORS[layer], old_layers[layer], new_layers[layer]) for layer in sorted(old_layers)]
    rows += [(f"wire {kind}", AVERAGE_FACTOR, old_averages[kind], new_averages[kind]) for kind in sorted(old_averages)]
    for name, factor, (old_res, old_cap), (new_res, new_cap) in rows:
        right = close_to(new_cap, float(old_cap) * factor) and new_res == old_res
        report(right, f"setRC.tcl {name}: capacitance {old_cap} -> {new_cap} "
                      f"(x{float(new_cap) / float(old_cap):.4f}, wanted x{factor:.2f}), resistance "
                      f"{'equal' if new_res == old_res else 'changed'}")
    report(old_others == new_others, f"setRC.tcl: {len(old_others)} other lines (vias, comments) "
                                     f"{'equal' if old_others == new_others else 'changed'}")


def rcx_tables(path):
    rows = []
    layer = kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["Metal"]:
                layer, kind = int(words[1]), words[2]
                rows.append(("text", line))
            elif words and re.fullmatch(r"[-+.\deE]+", words[0]) and layer is not None:
                if len(words) != 4:
                    raise ValueError(f"line {number}: {len(words)} values")
                rows.append(((layer, kind), words))
            else:
                rows.append(("text", line))
    return rows


def check_rcx(installed, copy):
    old_rows = rcx_tables(os.path.join(installed, "rcx_patterns.rules"))
    new_rows = rcx_tables(os.path.join(copy, "rcx_patterns.rules"))
    if len(old_rows) != len(new_rows):
        raise ValueError(f"{len(old_rows)} lines in the kit, {len(new_rows)} in the copy")
    capacitance = defaultdict(lambda: [0, 0, 1e9, -1e9])
    kept = defaultdict(lambda: [0, 0])
    text_changes = 0
    for old, new in zip(old_rows, new_rows):
        if old[0] == "text" or new[0] == "text":
            text_changes += old != new
            continue
        (layer, kind), old_words = old
        new_words = new[1]
        if new[0] != old[0]:
            raise ValueError(f"section {old[0]} meets {new[0]}")
        columns = (1, 2) if kind != "RESOVER" else ()
        for column in range(4):
            if column in columns:
                tally = capacitance[layer]
                tally[0] += 1
                wanted = float(old_words[column]) * FACTORS[layer]
                tally[1] += not close_to(new_words[column], wanted)
                if float(old_words[column]) != 0.0:
                    ratio = float(new_words[column]) / float(old_words[column])
                    tally[2], tally[3] = min(tally[2], ratio), max(tally[3], ratio)
            else:
                kept[layer][0] += 1
                kept[layer][1] += new_words[column] != old_words[column]
    report(text_changes == 0, f"rcx_patterns.rules: {text_changes} header or section lines changed")
    for layer in sorted(set(capacitance) | set(kept)):
        count, wrong, low, high = capacitance[layer]
        ratios = f"ratios {low:.5f} to {high:.5f}" if low <= high else "all zero"
        report(wrong == 0 and kept[layer][1] == 0 and count > 0,
               f"rcx Metal {layer}: {count} capacitance values, {wrong} off x{FACTORS[layer]:.2f} "
               f"({ratios}); {kept[layer][0]} spacing and resistance values, {kept[layer][1]} changed")


# BAN RULE
def kit_cells(text):
    cells = {}
    heads = list(re.finditer(r"^  cell \((\w+)\) \{$", text, re.M))
    for index, head in enumerate(heads):
        body = text[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(text)]
        pins = {}
        current = None
        for line in body.split("\n"):
            pin = re.fullmatch(r"    pin \((\w+)\) \{", line)
            if pin:
                current = pins.setdefault(pin.group(1), {})
            elif line.startswith("    ") and not line.startswith("     "):
                current = None
            elif current is not None:
                attribute = re.fullmatch(r"      (direction|function|state_function) : \"?([^\";]*)\"? ?;", line)
                if attribute:
                    current[attribute.group(1)] = re.sub(r"\s+", "", attribute.group(2))
        outputs = [(name, pin.get("function", "") + pin.get("state_function", ""))
                   for name, pin in pins.items() if pin.get("direction") == "output"]
        if not outputs or any(function == "" for name, function in outputs):
            raise ValueError(f"cell {head.group(1)}: output pin or function not found")
        storage = bool(re.search(r"^    (ff|latch|statetable) \(|clock_gating_integrated_cell", body, re.M))
        cells[head.group(1)] = (frozenset((name, pin.get("direction")) for name, pin in pins.items()),
                                tuple(sorted(outputs)), storage)
    return cells


def expected_ban(installed):
    kit, expected = {}, {}
    for vt in VTS:
        cells = {}
        for group in GROUPS:
            cells.update(kit_cells(read_text(os.path.join(installed, liberty_name(group, vt, "SS")))))
        kit[vt] = set(cells)
        families = defaultdict(list)
        for name, (pins, outputs, storage) in cells.items():
            match = re.fullmatch(r"(.+?)x(\d*p?\d+)[A-Za-z]*_ASAP7_75t_" + VTS[vt], name)
            if match:
                drive = float(match.group(2).replace("p", ".") if not match.group(2).startswith("p")
                              else "0." + match.group(2)[1:])
                families[(match.group(1), pins, outputs)].append((drive, name))
            if vt == "SLVT" and storage:
                expected[name] = f"{vt} storage"
        for (stem, pins, outputs), members in families.items():
            smallest = min(drive for drive, name in members)
            if len({drive for drive, name in members}) > 1:
                for drive, name in members:
                    if drive == smallest:
                        expected[name] = f"smallest {stem}"
    return kit, expected


def check_ban(installed, copy, state):
    kit, expected = expected_ban(installed)
    state["expected"] = set(expected)
    path = os.path.join(copy, "banned_cells.txt")
    if not os.path.isfile(path):
        raise ValueError(f"{path} missing")
    with open(path) as handle:
        banned = [line.strip() for line in handle if line.strip()]
    state["banned"] = set(banned)
    unknown = [name for name in banned if not any(name in cells for cells in kit.values())]
    report(not unknown and len(banned) == len(set(banned)),
           f"ban list: {len(banned)} names, {len(unknown)} not in the kit, "
           f"{len(banned) - len(set(banned))} repeated {unknown[:3]}")
    for vt in VTS:
        listed = {name for name in banned if name in kit[vt]}
        wanted = {name for name in expected if name in kit[vt]}
        extra, missing = sorted(listed - wanted), sorted(wanted - listed)
        report(not extra and not missing,
               f"ban rule {vt}: {len(listed)} banned, {len(wanted)} by the rule "
               f"({sum(1 for name in wanted if expected[name].endswith('storage'))} as SLVT storage), "
               f"{len(extra)} unjustified {extra[:3]}, {len(missing)} missing {missing[:3]}")


# DONT_USE MARKS
def check_marks(installed, copy, state):
    banned = state.get("banned", set()) | state.get("expected", set())
    for vt in VTS:
        for corner in CORNERS:
            files = marked = wrong = changed = 0
            for group in GROUPS:
                name = liberty_name(group, vt, corner)
                original = read_text(os.path.join(installed, name))
                lines = read_text(os.path.join(copy, name)).split("\n")
                kept, found = [], set()
                for index, line in enumerate(lines):
                    head = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", lines[index - 1]) if index else None
                    if line.strip() == MARK and head:
                        found.add(head.group(1))
                    else:
                        kept.append(line)
                cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", original, re.M))
                files += 1
                marked += len(found)
                wrong += len(found ^ (banned & cells))
                changed += "\n".join(kept) != original
            report(wrong == 0 and changed == 0 and marked > 0,
                   f"liberty {vt} {corner}: {files} files, {marked} cells marked dont_use, "
                   f"{wrong} marks missing or unexpected, {changed} files changed beyond the marks")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Check an updated platform copy against the installed kit.")
    parser.add_argument("copy")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    arguments = parser.parse_args()
    state = {}

    check("files", lambda: check_files(arguments.copy))
    check("setRC.tcl", lambda: check_set_rc(arguments.platform, arguments.copy))
    check("rcx_patterns.rules", lambda: check_rcx(arguments.platform, arguments.copy))
    check("ban list", lambda: check_ban(arguments.platform, arguments.copy, state))
    check("liberty", lambda: check_marks(arguments.platform, arguments.copy, state))

    failed = results.count(False)
    print(f"kit: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
