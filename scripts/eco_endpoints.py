#!/usr/bin/env python3
"""Worst setup (slow corner) and hold (fast corner) at the blanking change's endpoints, base beside ECO."""
import re
import sys
from pathlib import Path

CORNERS = {"setup": ("slow_1p08V_125C", "max"), "hold": ("fast_1p32V_m40C", "min")}

# GROUPS
# Base registers that the change loads anew, and the spare flops that it takes, by the output
# net's register name in the ECO's netlist.
GROUPS = [
    ("read-back rdata_hold[11:0]", r"u_regs\.rdata_hold\[(\d|1[01])\]\$\S*/D$"),
    ("merge tag_c_select", r"u_channel_store\.tag_c_select\[\d+\]\$\S*/D$"),
    ("write data hold_wdata[11:2]", r"u_cfg_port\.hold_wdata\[([2-9]|1[01])\](\$\S*)?/(D|SCD|SCE)$"),
    ("field blank_mask", r"u_regs\.blank_mask\[\d+\](\$\S*)?/(D|SCD|SCE|RESET_B)$"),
    ("slot copy slot_blank", r"u_read_sequencer\.slot_blank\[\d+\](\$\S*)?/(D|SCD|SCE)$"),
]


def spare_names(netlist):
    names = {}
    text = Path(netlist).read_text() if netlist else ""
    for name, body in re.findall(r"sg13g2_sdfrbpq_1\s+(spare_\S+)\s*\((.*?)\);", text, re.S):
        match = re.search(r"\.Q\(\\?(\S+?)\s*\)", body)
        if match and "[" in match.group(1):
            names[name] = match.group(1)
    return names


def worst(signoff, check, names):
    corner, side = CORNERS[check]
    table = Path(signoff) / "timing" / "func" / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"{table}: no timing table")
    found = {title: None for title, _ in GROUPS}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 6:
            sys.exit(f"{table}: unreadable slack row: {line}")
        endpoint = fields[5]
        instance, _, pin = endpoint.rpartition("/")
        if instance in names:
            endpoint = f"{names[instance]}/{pin}"
        for title, pattern in GROUPS:
            if re.search(pattern, endpoint):
                slack = float(fields[4])
                if found[title] is None or slack < found[title]:
                    found[title] = slack
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_endpoints.py BASE_SIGNOFF_DIR ECO_SIGNOFF_DIR ECO_NETLIST")
    base, eco, netlist = sys.argv[1:]
    names = spare_names(netlist)
    figures = {(side, check): worst(directory, check, names if side == "eco" else {})
               for side, directory in (("base", base), ("eco", eco)) for check in CORNERS}
    print(f"{'endpoints':30s} {'setup base':>10s} {'setup ECO':>10s} {'hold base':>10s} {'hold ECO':>10s}")
    for title, _ in GROUPS:
        cells = []
        for check in CORNERS:
            for side in ("base", "eco"):
                value = figures[(side, check)][title]
                cells.append("-" if value is None else f"{value:+.3f}")
        print(f"{title:30s} " + " ".join(f"{cell:>10s}" for cell in cells))
        if figures[("eco", "setup")][title] is None:
            sys.exit(f"no ECO endpoint of {title} in {eco}")


if __name__ == "__main__":
    main()
