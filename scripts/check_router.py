#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_router.py DRC_REPORT PENDING")
    report, pending = sys.argv[1:]
    with open(report) as text:
        markers = len(re.findall(r"^\s*violation type", text.read(), re.MULTILINE))
    listed = False
    with open(pending) as rows:
        for line in rows:
            if line.split() and line.split()[0] == "router_drc":
                listed = True
    if markers == 0 and listed:
        sys.exit(f"FAIL router_drc: no marker, but the key stands in {pending}; remove its row")
    if markers == 0:
        print("PASS router_drc: no marker")
    elif listed:
        print(f"OPEN router_drc: {markers} markers, listed in {pending}")
    else:
        sys.exit(f"FAIL router_drc: {markers} markers, not listed in {pending}")


if __name__ == "__main__":
    main()
