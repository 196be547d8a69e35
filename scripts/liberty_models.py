#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|[{}();:,]|[^\s{}();:,"]+', re.S)


# LIBERTY READER
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("/*", "//"))]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if position < count and tokens[position] == ";":
                position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # a simple attribute has one value, and some files leave out its semicolon
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = position + 2
            arguments = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                # complex attribute such as values (...) ;
                position = end + 1 if end < count and tokens[end] == ";" else end
        else:
            position += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return [cell for library in root.groups for cell in library.find("cell")]


# EXPRESSIONS
def verilog_expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    # a postfix ' negates the term before it
    text = re.sub(r"(\w+)'", r"!\1", text)
    text = text.replace("*", "&").replace("+", "|").replace("!", "~")
    # juxtaposed terms mean AND
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return text


# MODELS
def pins_of(cell):
    pins = []
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction in ("input", "output", "inout"):
            for name in pin.arguments:
                pins.append((name, direction, pin.attributes))
    for bundle in cell.find("bus"):
        raise ValueError(f"{cell.arguments[0]} has a bus")
    return pins


def state_model(cell, lines):
    flops = cell.find("ff")
    latches = cell.find("latch")
    if len(flops) + len(latches) > 1:
        raise ValueError(f"{cell.arguments[0]} holds more than one state")
    for flop in flops:
        state, inverse = flop.arguments[:2]
        attributes = flop.attributes
        clock = verilog_expression(attributes["clocked_on"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clock_edge = {clock};")
        events = ["posedge clock_edge"]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear:
            lines.append(f"  wire clear_active = {verilog_expression(clear)};")
            events.append("posedge clear_active")
        if preset:
            lines.append(f"  wire preset_active = {verilog_expression(preset)};")
            events.append("posedge preset_active")
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(attributes.get("clear_preset_var1", "X"), "1'bx")
            branches.append(("clear_active && preset_active", both))
        if clear:
            branches.append(("clear_active", "1'b0"))
        if preset:
            branches.append(("preset_active", "1'b1"))
        next_state = verilog_expression(attributes["next_state"])
        if branches:
            for index, (condition, value) in enumerate(branches):
                keyword = "if" if index == 0 else "else if"
                lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"    {state} <= {next_state};")
    for latch in latches:
        state, inverse = latch.arguments[:2]
        attributes = latch.attributes
        if "clear" in attributes or "preset" in attributes:
            raise ValueError(f"{cell.arguments[0]}: latch with clear or preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @*")
        lines.append(f"    if ({verilog_expression(attributes['enable'])}) {state} = {verilog_expression(attributes['data_in'])};")
    return bool(flops or latches)


def clock_gate_model(cell, pins, lines):
    kind = cell.attributes["clock_gating_integrated_cell"]
    role = {}
    for name, _, attributes in pins:
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if attributes.get(key) == "true":
                role[key] = name
    if not kind.startswith("latch_posedge") or "clock_gate_out_pin" not in role:
        raise ValueError(f"{cell.arguments[0]}: clock gate of kind {kind}")
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    if "clock_gate_test_pin" in role:
        enable = f"{enable} | {role['clock_gate_test_pin']}"
    # the latch is open while the clock is low and closes at its rising edge
    lines.append("  reg enable_latched;")
    lines.append("  always @*")
    lines.append(f"    if (!{clock}) enable_latched = {enable};")
    lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;")


def cell_model(cell):
    name = cell.arguments[0]
    pins = pins_of(cell)
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")
    if "clock_gating_integrated_cell" in cell.attributes:
        clock_gate_model(cell, pins, lines)
    else:
        state_model(cell, lines)
        for pin, direction, attributes in pins:
            if direction == "output":
                if "function" not in attributes:
                    raise ValueError(f"{name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {verilog_expression(attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    models = {}
    skipped = []
    for path in arguments.liberty:
        for cell in read_liberty(path):
            name = cell.arguments[0]
            if name in models:
                continue
            try:
                models[name] = cell_model(cell)
            except (KeyError, ValueError) as problem:
                skipped.append(f"{name}: {problem}")

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            handle.write(models[name] + "\n\n")
    print(f"{len(models)} cell models written to {arguments.output}, {len(skipped)} cells left out")
    for item in skipped:
        print(f"  left out {item}")
    return 0 if models else 1


if __name__ == "__main__":
    sys.exit(main())
