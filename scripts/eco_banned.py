#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

DECLARATIONS = {"module", "input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1",
                "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//|/\*|\*/|\S")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
CELL_NAME = re.compile(r"[^\s*?\[\]]+")

# Exit codes: 1 for a banned instance, 2 for a list or netlist that cannot be checked.
BANNED_FOUND = 1
CANNOT_CHECK = 2


class CheckError(Exception):
    pass


def read_banned(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read the banned list {path}: {error}")
    banned = set()
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if not CELL_NAME.fullmatch(name):
            raise CheckError(f"{path}:{number}: not an exact cell name: {name!r}")
        banned.add(name)
    if not banned:
        raise CheckError(f"the banned list {path} is empty")
    return banned


# NETLIST STATEMENTS
# Tokens are read line by line, so that an escaped name may hold a ';' and a comment may
# hide one, without the whole netlist in memory.
def statements(path):
    in_comment = False
    tokens = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in TOKEN.findall(line):
                if in_comment:
                    in_comment = token != "*/"
                    continue
                if token == "//":
                    break
                if token == "/*":
                    in_comment = True
                    continue
                if start is None:
                    start = number
                if token == "endmodule" and not tokens:
                    yield start, [token]
                    start = None
                    continue
                tokens.append(token)
                if token == ";":
                    yield start, tokens
                    tokens = []
                    start = None
    if in_comment or tokens:
        raise CheckError(f"{path}: unterminated statement from line {start}")


def instance_head(tokens):
    position = 1
    if tokens[position] == "#":
        depth = 0
        for position in range(2, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            if depth == 0:
                break
        position += 1
    if position + 2 >= len(tokens):
        return None
    name = tokens[position]
    if not IDENTIFIER.fullmatch(tokens[0]) or not IDENTIFIER.fullmatch(name):
        return None
    if tokens[position + 1] != "(" or tokens[-2] != ")":
        return None
    return tokens[0], name


def count_cells(path):
    cells = Counter()
    modules = 0
    try:
        for line, tokens in statements(path):
            keyword = tokens[0]
            if keyword == "module":
                modules += 1
            if keyword in DECLARATIONS or keyword == "endmodule":
                continue
            head = instance_head(tokens)
            if head is None:
                raise CheckError(f"{path}:{line}: cannot read the statement {' '.join(tokens[:6])} ...")
            cells[head[0]] += 1
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read the netlist {path}: {error}")
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, a flat netlist has one")
    if not cells:
        raise CheckError(f"{path} has no instances")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("banned", help="banned cells, one exact name a line")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        cells = count_cells(arguments.netlist)
    except CheckError as error:
        print(f"FAIL {error}")
        return CANNOT_CHECK

    print(f"{arguments.netlist}: {sum(cells.values())} instances of {len(cells)} cell types, "
          f"{len(banned)} cells banned")
    found = {cell: count for cell, count in cells.items() if cell in banned}
    for cell in sorted(found):
        print(f"  {cell:32s} {found[cell]:8d}")
    if found:
        print(f"FAIL {sum(found.values())} banned instances of {len(found)} cell types")
        return BANNED_FOUND
    print("no banned instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
