#!/usr/bin/env python3
"""Power of a sign-off run by kind of cell, from its per-instance table."""
import csv
import re
import sys
from pathlib import Path

KINDS = ("registers", "logic and repeaters", "clock tree", "clock gates", "macros", "spares")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clknet|cts|channel_clock|macro_clock|clock_input)")


def kind(instance, cell):
    if instance.lstrip("\\").startswith("spare_"):
        return "spares"
    if cell.startswith("RM_"):
        return "macros"
    if re.match(r"sg13g2_s?dfr", cell):
        return "registers"
    if cell == "sg13g2_slgcp_1":
        return "clock gates"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    return "logic and repeaters"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: power_classes.py SIGNOFF_DIR...")
    for directory in sys.argv[1:]:
        table = Path(directory) / "power" / "instances.tsv"
        if not table.is_file():
            sys.exit(f"{table}: no power table")
        totals = dict.fromkeys(KINDS, 0.0)
        leakage = dict.fromkeys(KINDS, 0.0)
        with open(table) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                name = kind(row["instance"], row["cell"])
                totals[name] += float(row["total_w"])
                leakage[name] += float(row["leakage_w"])
        total = sum(totals.values())
        figures = "  ".join(f"{name} {1000 * value:.2f}" for name, value in totals.items())
        print(f"{directory}: total {1000 * total:.2f} mW  {figures}")
        figures = "  ".join(f"{name} {1e6 * value:.2f}" for name, value in leakage.items())
        print(f"{directory}: leakage {1e6 * sum(leakage.values()):.2f} uW  {figures}")


if __name__ == "__main__":
    main()
