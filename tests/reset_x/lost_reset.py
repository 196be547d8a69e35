#!/usr/bin/env python3
# Writes a design whose in0_ready register has lost its reset, which the reset check must reject:
#   rtl      a copy of the ingress RTL in which the reset keeps ready_q as it was
#   netlist  a copy of a netlist in which the D pin of that register is left open
import re
import sys

mode, source, target = sys.argv[1:4]

with open(source) as handle:
    text = handle.read()

if mode == "rtl":
    text, count = re.subn(r"ready_q <= 1'b0;", "ready_q <= ready_q;", text)
elif mode == "netlist":
    # the synthesis suffix after the register's name depends on how its reset was mapped
    matches = list(re.finditer(r"\\u_ingress0\.ready_q\$\S* ", text))
    if len(matches) == 1:
        start = matches[0].start()
        end = text.find(";", start)
        statement, count = re.subn(r"\.D\([^()]*\)", ".D()", text[start:end])
        text = text[:start] + statement + text[end:]
    else:
        count = len(matches)
else:
    sys.exit(f"unknown mode {mode}")

if count != 1:
    sys.exit(f"the register to break was not found exactly once in {source}")
with open(target, "w") as handle:
    handle.write(text)
