#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the frozen design")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    copy = pathlib.Path(args.copy)

    # Sources and bench files come from the copy; the plan, macros and flow stay the project's.
    def moved(path):
        target = copy / path
        if not target.is_file():
            sys.exit(f"FAIL {target} is not in the copy")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
