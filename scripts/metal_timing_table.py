#!/usr/bin/env python3
"""Table of each changed net's worst setup and hold path, patched against base."""

import argparse
import csv
import pathlib
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def read_rows(path):
    if not path.is_file():
        sys.exit(f"FAIL {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} has no row")
    for row in rows:
        if None in row.values() or set(row) != {"net", "check", "slack_ps", "startpoint", "endpoint"}:
            sys.exit(f"FAIL {path}: unreadable row {row}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("scenes", nargs="+", help="mode:corner")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    failures = []
    worst = {}
    print(f"{'mode':6} {'corner':6} {'check':5} {'patched':>8} {'base':>8}  net: startpoint -> endpoint")
    for scene in args.scenes:
        mode, corner = scene.split(":")
        patched = read_rows(folder / f"patched_{mode}_{corner}.tsv")
        base = read_rows(folder / f"base_{mode}_{corner}.tsv")
        if len(patched) != len(base):
            sys.exit(f"FAIL {scene}: {len(patched)} patched rows against {len(base)} base rows")
        for new, old in zip(patched, base):
            if (new["net"], new["check"]) != (old["net"], old["check"]):
                sys.exit(f"FAIL {scene}: rows out of step at {new['net']} {new['check']}")
            if new["slack_ps"] == "-":
                print(f"{mode:6} {CORNERS[corner]:6} {new['check']:5} {'-':>8} {'-':>8}  {new['net']}: no timed path")
                continue
            slack = float(new["slack_ps"])
            key = (mode, corner, new["check"])
            worst[key] = min(worst.get(key, slack), slack)
            print(f"{mode:6} {CORNERS[corner]:6} {new['check']:5} {slack:8.1f} {old['slack_ps']:>8}  "
                  f"{new['net']}: {new['startpoint']} -> {new['endpoint']}")
            if slack < 0:
                failures.append(f"{new['net']} {new['check']} {slack:.1f} ps in {mode} at {CORNERS[corner]}")

    if not worst:
        sys.exit("FAIL no changed net has a timed path")
    for (mode, corner, check), slack in sorted(worst.items()):
        print(f"worst {check} through a changed net in {mode} at {CORNERS[corner]}: {slack:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"metal timing: {len(args.scenes)} scenes, every changed net's paths met")


if __name__ == "__main__":
    main()
