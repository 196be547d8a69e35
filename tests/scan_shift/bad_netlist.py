#!/usr/bin/env python3
# Writes a copy of a netlist with a broken scan chain, which the scan shift check must reject:
#   swap  the flops at positions 100 and 1000 of chain 3 trade places (their instance names swap)
#   cut   the SI pin of the flop at position 500 of chain 5 is left open
import re
import sys

mode, netlist, chains, target = sys.argv[1:5]

order = {}
with open(chains) as handle:
    for line in handle:
        chain, name = line.split()
        order.setdefault(int(chain), []).append(name.replace("\\", ""))

with open(netlist) as handle:
    text = handle.read()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


if mode == "swap":
    first, second = escaped(order[3][100]), escaped(order[3][1000])
    if text.count(first) != 1 or text.count(second) != 1:
        sys.exit(f"cannot find {first} and {second} once each in {netlist}")
    text = text.replace(first, "\0").replace(second, first).replace("\0", second)
elif mode == "cut":
    name = escaped(order[5][500])
    start = text.index(name)
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"no SI pin on {name}")
    text = text[:start] + statement + text[end:]
else:
    sys.exit(f"unknown mode {mode}")

with open(target, "w") as handle:
    handle.write(text)
