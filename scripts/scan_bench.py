#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", re.S)


def net_key(text):
    return text.strip().replace(" ", "")


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    """A name as a Verilog identifier, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# CELL MODELS
def read_cells(path):
    """Outputs of every cell, and the sense of one-input cells (0 buffer, 1 inverter)."""
    outputs = {}
    sense = {}
    with open(path) as handle:
        text = handle.read()
    for module in re.finditer(r"module (\S+) \(.*?endmodule", text, re.S):
        body = module.group(0)
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs[module.group(1)] = set(re.findall(r"^\s*output (\w+);", body, re.M))
        functions = re.findall(r"^\s*assign (\w+) = (.+);", body, re.M)
        if len(inputs) == 1 and len(functions) == 1 and "reg " not in body:
            expression = functions[0][1].replace(" ", "")
            if expression == inputs[0]:
                sense[module.group(1)] = (inputs[0], functions[0][0], 0)
            elif expression == "~" + inputs[0]:
                sense[module.group(1)] = (inputs[0], functions[0][0], 1)
    return outputs, sense


# NETLIST
def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    aliases = {}
    ports = []
    for statement in text.split(";"):
        stripped = statement.strip()
        if stripped.startswith("module"):
            stripped = stripped.split(")", 1)[-1].strip()
        if not stripped or stripped.startswith(("wire", "endmodule")):
            continue
        port = PORT.match(stripped)
        if port:
            width = int(port.group(2)) + 1 if port.group(2) else 0
            ports.append((port.group(1), port.group(4), width))
            continue
        assign = ASSIGN.match(stripped)
        if assign:
            aliases[net_key(assign.group(1))] = net_key(assign.group(2))
            continue
        instance = INSTANCE.match(stripped)
        if not instance:
            continue
        master, name, body = instance.groups()
        pins = {pin: net_key(net) for pin, net in CONNECTION.findall(body)}
        instances[plain_name(name)] = (master, pins)
        for pin in outputs.get(master, ()):
            if pins.get(pin):
                drivers[pins[pin]] = (plain_name(name), pin)
    return instances, drivers, aliases, ports


# Only the inversion of a link is taken from here. The chain order comes from the chain file,
# and the simulation judges whether the netlist follows it.
def trace(net, instances, drivers, aliases, sense):
    """Follow a net back to its source; returns (source, inversion) or (None, reason)."""
    inversion = 0
    for _ in range(256):
        if net in aliases:
            net = aliases[net]
            continue
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, inversion
        if net not in drivers:
            return None, f"net {net} has no driver" if net else "the pin is open"
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith("SDF") and pin == "QN":
            return name, inversion
        if master not in sense:
            return None, f"net {net} is driven by {name} ({master})"
        input_pin, _, inverts = sense[master]
        inversion ^= inverts
        net = pins.get(input_pin, "")
    return None, f"net {net} is too deep"


# CHAINS
def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            chains[int(words[0])].append(words[1].replace("\\", ""))
    return [chains[index] for index in range(max(chains) + 1)]


def hex_vector(bits):
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{max(len(bits), 1)}'h{value:x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--cells", required=True, help="cell models written by liberty_models.py")
    parser.add_argument("-o", "--output", required=True, help="include file for the testbench")
    arguments = parser.parse_args()

    outputs, sense = read_cells(arguments.cells)
    instances, drivers, aliases, ports = read_netlist(arguments.netlist, outputs)
    chains = read_chains(arguments.chains)
    problems = []

    longest = max(len(chain) for chain in chains)
    parities = []
    out_inversions = []
    inverting_links = 0
    for index, chain in enumerate(chains):
        parity = []
        level = 0
        for position, name in enumerate(chain):
            if name not in instances or not instances[name][0].startswith("SDF"):
                problems.append(f"chain {index} position {position}: no scan flop {name} in the netlist")
                parity.append(level)
                continue
            source, inversion = trace(instances[name][1].get("SI", ""), instances, drivers, aliases, sense)
            if source is None:
                problems.append(f"chain {index} position {position} ({name}): {inversion}")
                inversion = 0
            inverting_links += inversion
            # the flop itself inverts, since it has only QN
            level ^= 1 ^ inversion
            parity.append(level)
        source, inversion = trace(f"scan_out[{index}]", instances, drivers, aliases, sense)
        if source is None:
            problems.append(f"scan_out[{index}]: {inversion}")
            inversion = 0
        parities.append(parity)
        out_inversions.append(inversion)

    with open(arguments.output, "w") as handle:
        write = handle.write
        write(f"localparam int CHAINS = {len(chains)};\n")
        write(f"localparam int LONGEST = {longest};\n")
        write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c)) for c in chains) + "};\n")
        write("localparam bit OUT_INVERSION [CHAINS] = '{" + ", ".join(map(str, out_inversions)) + "};\n")
        write("localparam logic [LONGEST-1:0] PARITY [CHAINS] = '{\n  "
              + ",\n  ".join(hex_vector(p) for p in parities) + "};\n\n")

        write("// DESIGN\n")
        write("aosta_pbuf dut (\n")
        connections = []
        for direction, name, width in ports:
            if name in ("clk", "apb_pclk", "rst_n", "apb_presetn", "scan_en", "scan_mode", "scan_in", "scan_out"):
                connections.append(f"  .{name}({name})")
            elif direction == "input":
                connections.append(f"  .{name}('0)")
            else:
                connections.append(f"  .{name}()")
        write(",\n".join(connections) + "\n);\n\n")

        write("// FLOP STATES BY CHAIN POSITION\n")
        write("wire [LONGEST-1:0] state [CHAINS];\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                if name in instances:
                    write(f"assign state[{index}][{position}] = dut.{verilog_name(name)}.QN;\n")
        write("\nfunction automatic string flop_name(int chain, int position);\n  case (chain)\n")
        for index, chain in enumerate(chains):
            write(f"    {index}: case (position)\n")
            for position, name in enumerate(chain):
                write(f"      {position}: return \"{name.replace(chr(92), chr(92) * 2)}\";\n")
            write("      default: return \"?\";\n    endcase\n")
        write("    default: return \"?\";\n  endcase\nendfunction\n")

    print(f"{len(chains)} chains, {sum(len(c) for c in chains)} flops, longest {longest}, "
          f"{inverting_links} links with an inverter between the flops")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more links")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
