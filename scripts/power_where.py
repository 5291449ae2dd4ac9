#!/usr/bin/env python3
"""Power of a sign-off run by kind of cell, east and west of a line, from its per-instance table
and the final DEF's placement."""
import csv
import re
import sys
from pathlib import Path

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clknet|cts|channel_clock|macro_clock|clock_input)")


def kind(instance, cell):
    if re.match(r"sg13g2_s?dfr", cell) or cell.startswith("RM_") or cell == "sg13g2_slgcp_1":
        return "registers, gates, macros"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    return "logic and repeaters"


def places(def_path):
    found = {}
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = int(match.group(2)) / 1000.0
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_where.py SIGNOFF_DIR FINAL_DEF X_UM")
    table = Path(sys.argv[1]) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"{table}: no power table")
    x_line = float(sys.argv[3])
    place = places(sys.argv[2])
    totals = {}
    missing = 0
    with open(table) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            if name not in place:
                missing += 1
                continue
            side = "east" if place[name] >= x_line else "west"
            key = (kind(name, row["cell"]), side)
            total, switching = totals.get(key, (0.0, 0.0))
            totals[key] = (total + float(row["total_w"]), switching + float(row["switching_w"]))
    if missing:
        sys.exit(f"{missing} instances of the power table are not in {sys.argv[2]}")
    for (name, side), (total, switching) in sorted(totals.items()):
        print(f"{name:26s} {side:5s} total {1000 * total:7.2f} mW  switching {1000 * switching:7.2f} mW")


if __name__ == "__main__":
    main()
