#!/usr/bin/env python3
"""Reduce the logs of eco_paths.tcl to one line a path.

usage: eco_paths_table.py SLOW.log FAST.log > paths.txt
"""
import re
import sys

TITLES = {"slow": "corner slow (setup at SS)", "fast": "corner fast (hold at FF)"}


def reduce(path):
    lines = []
    check = None
    corner = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"corner (slow|fast), ", line)
            if match:
                corner = match.group(1)
                lines.append(TITLES[corner])
                continue
            if re.match(r"(changed|added) \S+ \(\S+\)$", line):
                lines.append(line)
                continue
            match = re.match(r"(into|out of) (\S+)$", line)
            if match:
                check = line
                continue
            match = re.match(r"(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$", line)
            if match:
                if check is None:
                    raise SystemExit(f"eco_paths_table: path without a check in {path}: {line}")
                start, end, slack = match.groups()
                lines.append(f"  {check:<11} {float(slack):7.1f}  {start} -> {end}")
                continue
            if line.startswith(("Startpoint", "---", "No paths found.")):
                continue
            if line.startswith(("eco_paths:", "Error", "[ERROR")):
                raise SystemExit(f"eco_paths_table: {path}: {line}")
    if corner is None:
        raise SystemExit(f"eco_paths_table: no corner line in {path}")
    return lines


out = []
for path in sys.argv[1:3]:
    out += reduce(path) + [""]
if len(sys.argv) != 3:
    raise SystemExit(__doc__)
print("\n".join(out).rstrip())
