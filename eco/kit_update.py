#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor

VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
CELL_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"),
               ("SEQ", "220123"))

# Wire capacitance factor by metal index. M8, M9 and the pad layer (Metal 10) keep theirs.
CAP_FACTOR = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.10, 6: 1.06, 7: 1.06}

# The set_wire_rc values are averages over the routing layers and are used before global
# routing only. They take the M1 to M5 factor, the larger one, so that early estimates stay
# on the pessimistic side.
AVERAGE_FACTOR = 1.10

CELL_NAME = re.compile(r"^(?P<stem>[A-Za-z0-9_]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<tag>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<vt>R|L|SL)$")
GROUP_HEAD = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
CELL_HEAD = re.compile(rb"^([ \t]*)cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{[^\n]*\n", re.M)


def liberty_path(group, release, vt, corner):
    suffix = ".lib" if group == "SEQ" else ".lib.gz"
    return f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}{suffix}"


def liberty_paths():
    return [liberty_path(group, release, vt, corner)
            for vt in VT_SUFFIX for corner in CORNERS for group, release in CELL_GROUPS]


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def write_bytes(path, data):
    if path.endswith(".gz"):
        with open(path, "wb") as raw, gzip.GzipFile(filename=os.path.basename(path)[:-3], mode="wb",
                                                    fileobj=raw, mtime=0) as handle:
            handle.write(data)
    else:
        with open(path, "wb") as handle:
            handle.write(data)


# LIBERTY CELLS
def squeeze(text):
    return re.sub(r"[\s\\]+", "", text)


def read_cells(path):
    text = read_bytes(path).decode("latin-1")
    cells = {}
    stack = []
    cell = pin = storage = None
    for line in text.split("\n"):
        opens = line.count("{")
        if opens > 1:
            raise ValueError(f"{path}: two groups open on one line: {line.strip()}")
        if opens:
            head = GROUP_HEAD.match(line)
            if not head:
                raise ValueError(f"{path}: unreadable group line: {line.strip()}")
            kind, argument = head.group(1), head.group(2).strip().strip('"')
            stack.append(kind)
            depth = len(stack)
            if depth == 2 and kind == "cell":
                cell = {"pins": {}, "storage": [], "gate": "", "dont_use": False}
                cells[argument] = cell
            elif depth == 3 and cell is not None and kind == "pin":
                pin = cell["pins"].setdefault(argument, {})
            elif depth == 3 and cell is not None and kind in ("ff", "latch", "statetable"):
                storage = [kind, squeeze(argument)]
                cell["storage"].append(storage)
                rest = line[head.end():]
                if rest.strip(" \\"):
                    storage.append(squeeze(rest.replace("}", "")))
        elif len(stack) in (2, 3) and cell is not None:
            if storage is not None and len(stack) == 3:
                if "power_down_function" not in line:
                    storage.append(squeeze(line.replace("}", "")))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif len(stack) == 2 and key == "dont_use":
                        cell["dont_use"] = value == "true"
                    elif len(stack) == 3 and pin is not None and key in (
                            "direction", "function", "state_function", "internal_node", "three_state"):
                        pin[key] = value
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            closed = len(stack)
            stack.pop()
            if closed == 2:
                cell = None
            elif closed == 3:
                pin = storage = None
    if stack:
        raise ValueError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise ValueError(f"{path}: no cells")
    return path, cells


# BOOLEAN FUNCTIONS
def truth_table(expression, inputs):
    # Inputs are bit masks over all 2**n input rows, so one pass evaluates the whole table.
    count = len(inputs)
    full = (1 << (1 << count)) - 1
    masks = {}
    for index, name in enumerate(inputs):
        mask = 0
        for row in range(1 << count):
            if row >> index & 1:
                mask |= 1 << row
        masks[name] = mask
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", expression)
    if squeeze("".join(tokens)) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unreadable function: {expression}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return full & ~factor()
        if token == "(":
            value = any_of()
            if take() != ")":
                raise ValueError(f"unbalanced function: {expression}")
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in masks:
            value = masks[token]
        else:
            raise ValueError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value ^= factor()
        return value

    def all_of():
        value = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            value &= exclusive()
        return value

    def any_of():
        value = all_of()
        while peek() in ("|", "+"):
            take()
            value |= all_of()
        return value

    value = any_of()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {expression}")
    return value


def signature(cell):
    pins = tuple(sorted((name, pin.get("direction", "")) for name, pin in cell["pins"].items()))
    inputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = []
    for name, pin in sorted(cell["pins"].items()):
        if pin.get("direction") not in ("output", "inout"):
            continue
        if "function" in pin and not cell["storage"]:
            outputs.append((name, truth_table(pin["function"], inputs)))
        else:
            outputs.append((name, squeeze(pin.get("function", "") + "|" + pin.get("state_function", ""))))
    storage = tuple(tuple(group) for group in cell["storage"])
    return pins, tuple(outputs), storage, cell["gate"]


def is_storage(cell):
    return bool(cell["storage"]) or bool(cell["gate"])


def drive_value(text):
    return float("0" + text.replace("p", ".")) if text.startswith("p") else float(text.replace("p", "."))


# BAN RULE
def decide_ban(cells_by_vt):
    banned = {}
    families = defaultdict(list)
    split_stems = set()
    for vt, cells in cells_by_vt.items():
        stem_signatures = defaultdict(set)
        for name, cell in cells.items():
            match = CELL_NAME.match(name)
            stem = match.group("stem") if match else name
            drive = drive_value(match.group("drive")) if match else None
            key = signature(cell)
            stem_signatures[stem].add(key)
            families[(vt, stem, key)].append((drive, name))
        split_stems.update((vt, stem) for stem, keys in stem_signatures.items() if len(keys) > 1)

    single = defaultdict(set)
    for (vt, stem, key), members in families.items():
        drives = sorted({drive for drive, name in members if drive is not None})
        if len(drives) < 2:
            single[stem].add(vt)
            continue
        for drive, name in members:
            if drive == drives[0]:
                banned[name] = (vt, stem, "smallest drive")

    for vt, cells in cells_by_vt.items():
        if vt != "SLVT":
            continue
        for name, cell in cells.items():
            if is_storage(cell) and name not in banned:
                match = CELL_NAME.match(name)
                banned[name] = (vt, match.group("stem") if match else name, "SLVT storage")
    return banned, single, split_stems


def base_drive(base):
    match = CELL_NAME.match(base + "_ASAP7_75t_R")
    return drive_value(match.group("drive")) if match else 0.0


def summary_text(banned, single, split_stems, cells_by_vt):
    vts = list(VT_SUFFIX)
    rows = defaultdict(lambda: {vt: 0 for vt in vts})
    reasons = defaultdict(lambda: {vt: 0 for vt in vts})
    for name, (vt, stem, reason) in banned.items():
        rows[stem][vt] += 1
        reasons[reason][vt] += 1
    lines = ["Banned cells by function and Vt", ""]
    lines.append(f"{'function':<12}" + "".join(f"{vt:>6}" for vt in vts) + "  cells")
    for stem in sorted(rows):
        flavors = defaultdict(set)
        for name, (vt, cell_stem, reason) in banned.items():
            if cell_stem == stem:
                flavors[name.rsplit("_ASAP7_75t_", 1)[0]].add(vt)
        cells = [base if len(flavors[base]) == len(vts) else f"{base} ({' '.join(sorted(flavors[base]))})"
                 for base in sorted(flavors, key=lambda base: (base_drive(base), base))]
        lines.append(f"{stem:<12}" + "".join(f"{rows[stem][vt]:>6}" for vt in vts) + "  " + ", ".join(cells))
    lines.append(f"{'total':<12}" + "".join(f"{sum(r[vt] for r in rows.values()):>6}" for vt in vts))
    lines.append("")
    for reason in sorted(reasons):
        lines.append(f"{reason}: " + ", ".join(f"{vt} {reasons[reason][vt]}" for vt in vts))
    lines.append("cells read: " + ", ".join(f"{vt} {len(cells_by_vt[vt])}" for vt in vts))
    lines.append("single-drive functions kept: " + " ".join(sorted(single)))
    if split_stems:
        lines.append("names whose drives differ in pins or function: "
                     + " ".join(sorted(f"{stem}({vt})" for vt, stem in split_stems)))
    return "\n".join(lines) + "\n"


# LIBERTY COPIES
def mark_dont_use(job):
    source, target, names = job
    data = read_bytes(source)
    pieces = []
    last = 0
    marked = set()
    for head in CELL_HEAD.finditer(data):
        name = head.group(2).decode()
        if name not in names:
            continue
        following = data[head.end():data.find(b"\n", head.end())]
        indent = following[:len(following) - len(following.lstrip(b" \t"))]
        newline = b"\r\n" if head.group(0).endswith(b"\r\n") else b"\n"
        pieces.append(data[last:head.end()])
        pieces.append(indent + b"dont_use : true ;" + newline)
        last = head.end()
        marked.add(name)
    pieces.append(data[last:])
    write_bytes(target, b"".join(pieces))
    return source, marked


# LAYER RC
def format_like(token, value):
    mantissa = re.fullmatch(r"\d\.(\d+)E[+-]\d+", token)
    if mantissa:
        return f"{value:.{len(mantissa.group(1))}E}"
    return f"{value:g}"


def update_set_rc(text):
    lines = []
    changed = 0
    for line in text.splitlines(keepends=True):
        capacitance = re.search(r"-capacitance\s+(\S+)", line)
        if capacitance and not line.lstrip().startswith("#"):
            layer = re.search(r"set_layer_rc\s.*-layer\s+M(\d+)\b", line)
            if layer:
                factor = CAP_FACTOR.get(int(layer.group(1)), 1.0)
            elif re.match(r"\s*set_wire_rc\s+-(signal|clock)\b", line):
                factor = AVERAGE_FACTOR
            else:
                raise ValueError(f"setRC.tcl: capacitance of unknown kind: {line.strip()}")
            token = capacitance.group(1)
            line = line[:capacitance.start(1)] + format_like(token, float(token) * factor) + line[capacitance.end(1):]
            changed += 1
        lines.append(line)
    return "".join(lines), changed


# A DIST row holds the spacing, the coupling to the neighbour on the same layer, the fringe
# capacitance and the resistance. The fringe column is the capacitance to the layers above and
# below, or to the diagonal wire in a DIAGUNDER table. Each table belongs to the wire on layer N
# of its "Metal N" header and takes that layer's factor, also where the capacitance is to another
# layer. RESOVER rows hold two spacings and a resistance and are copied unchanged.
def update_rcx(text):
    lines = []
    layer = kind = None
    rows = expected = 0
    in_table = False
    scaled = kept = 0
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            if in_table or len(words) < 3:
                raise ValueError(f"rcx rules line {number}: unexpected section header")
            layer, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            if layer is None or in_table:
                raise ValueError(f"rcx rules line {number}: table outside a metal section")
            in_table, rows, expected = True, 0, int(words[2])
        elif words[:2] == ["END", "DIST"]:
            if not in_table or rows != expected:
                raise ValueError(f"rcx rules line {number}: table holds {rows} rows, not {expected}")
            in_table = False
        elif in_table:
            if len(words) != 4:
                raise ValueError(f"rcx rules line {number}: row without four values")
            values = [float(word) for word in words]
            rows += 1
            factor = CAP_FACTOR.get(layer, 1.0)
            if kind != "RESOVER" and factor != 1.0:
                parts = re.split(r"(\s+)", line)
                fields = [index for index, part in enumerate(parts) if part and not part.isspace()]
                for column in (1, 2):
                    parts[fields[column]] = format_like(words[column], values[column] * factor)
                line = "".join(parts)
                scaled += 2
            else:
                kept += 4
        lines.append(line)
    if in_table:
        raise ValueError("rcx rules: last table has no end")
    return "".join(lines), scaled, kept


# PLATFORM COPY
def mirror(source, target, written):
    # Folders that hold a written file are real; everything else links into the installed kit.
    os.makedirs(target, exist_ok=True)
    for entry in sorted(os.listdir(source)):
        source_path = os.path.join(source, entry)
        target_path = os.path.join(target, entry)
        inside = [path for path in written if path.startswith(target_path + os.sep)]
        if target_path in written:
            continue
        if inside and os.path.isdir(source_path):
            mirror(source_path, target_path, written)
        else:
            os.symlink(source_path, target_path)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Write the updated ASAP7 platform copy.")
    parser.add_argument("output", help="folder of the updated copy, such as build/eco/platform")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"),
                        help="installed platform folder")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    source = os.path.realpath(arguments.platform)
    output = os.path.abspath(arguments.output)
    real_output = os.path.realpath(output)
    if real_output == source or real_output.startswith(source + os.sep) or source.startswith(real_output + os.sep):
        sys.exit(f"output {output} overlaps the installed platform {source}")
    # An existing output is replaced only when it is an earlier copy.
    for folder in (output, output + ".partial"):
        if os.path.lexists(folder) and not (os.path.isdir(folder) and not os.path.islink(folder) and (
                not os.listdir(folder) or os.path.lexists(os.path.join(folder, "setRC.tcl")))):
            sys.exit(f"{folder} exists and is not an earlier platform copy")
    libraries = liberty_paths()
    for path in libraries + ["setRC.tcl", "rcx_patterns.rules"]:
        if not os.path.isfile(os.path.join(source, path)):
            sys.exit(f"platform file missing: {os.path.join(source, path)}")

    # CELLS AND BAN
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        parsed = dict(pool.map(read_cells, [os.path.join(source, path) for path in libraries]))
    cells_by_vt = {}
    for vt in VT_SUFFIX:
        per_corner = {}
        for corner in CORNERS:
            merged = {}
            for group, release in CELL_GROUPS:
                for name, cell in parsed[os.path.join(source, liberty_path(group, release, vt, corner))].items():
                    if not name.endswith("_ASAP7_75t_" + VT_SUFFIX[vt]) or name in merged:
                        sys.exit(f"{vt} {corner}: cell {name} repeated or of another flavor")
                    merged[name] = cell
            per_corner[corner] = merged
        reference = per_corner[CORNERS[0]]
        for corner in CORNERS[1:]:
            other = per_corner[corner]
            if set(other) != set(reference) or any(signature(other[name]) != signature(reference[name])
                                                   for name in reference):
                sys.exit(f"{vt}: corner {corner} lists other cells or functions than {CORNERS[0]}")
        cells_by_vt[vt] = reference
    banned, single, split_stems = decide_ban(cells_by_vt)

    # WRITE THE COPY
    staging = output + ".partial"
    if os.path.lexists(staging):
        shutil.rmtree(staging)
    written = {os.path.join(staging, path) for path in libraries + ["setRC.tcl", "rcx_patterns.rules"]}
    mirror(source, staging, written)

    jobs = []
    for path in libraries:
        vt = path.split("_")[2]
        names = {name for name in cells_by_vt[vt] if name in banned
                 and not cells_by_vt[vt][name]["dont_use"]}
        jobs.append((os.path.join(source, path), os.path.join(staging, path), names))
    marked = defaultdict(set)
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for path, names in pool.map(mark_dont_use, jobs):
            corner = os.path.basename(path).split("_")[3]
            marked[corner] |= names
    for corner in CORNERS:
        missing = set(banned) - marked[corner] - {name for vt in cells_by_vt for name, cell in
                                                  cells_by_vt[vt].items() if cell["dont_use"]}
        if missing:
            sys.exit(f"{corner}: banned cells not found for marking: {sorted(missing)[:5]}")

    with open(os.path.join(source, "setRC.tcl")) as handle:
        set_rc, rc_lines = update_set_rc(handle.read())
    with open(os.path.join(staging, "setRC.tcl"), "w") as handle:
        handle.write(set_rc)
    with open(os.path.join(source, "rcx_patterns.rules")) as handle:
        rules, scaled, kept = update_rcx(handle.read())
    with open(os.path.join(staging, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)

    with open(os.path.join(staging, "banned_cells.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(banned)))
    summary = summary_text(banned, single, split_stems, cells_by_vt)
    with open(os.path.join(staging, "banned_summary.txt"), "w") as handle:
        handle.write(summary)

    if os.path.lexists(output):
        shutil.rmtree(output)
    os.rename(staging, output)
    print(summary, end="")
    print(f"setRC.tcl: {rc_lines} capacitance values rescaled")
    print(f"rcx_patterns.rules: {scaled} capacitance values rescaled, {kept} values kept")
    print(f"Liberty: {len(libraries)} files marked, written to {output}")


if __name__ == "__main__":
    main()
