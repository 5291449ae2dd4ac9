#!/usr/bin/env python3
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_slack.py REPORT PENDING KEY")
    report, pending, key = sys.argv[1:]
    slacks = []
    with open(report) as text:
        for line in text:
            match = re.match(r"worst slack (-?\d+\.\d+) ns$", line.strip())
            if match:
                slacks.append(float(match.group(1)))
    if not slacks:
        sys.exit(f"FAIL {report}: no 'worst slack' line")
    worst = min(slacks)
    if worst >= 0.0 and key in pending_keys(pending):
        sys.exit(f"FAIL {key}: worst slack {worst:.3f} ns, but the key stands in {pending}; remove its row")
    if worst >= 0.0:
        print(f"PASS {key}: worst slack {worst:.3f} ns")
        return
    if key in pending_keys(pending):
        print(f"OPEN {key}: worst slack {worst:.3f} ns, listed in {pending}")
        return
    sys.exit(f"FAIL {key}: worst slack {worst:.3f} ns, not listed in {pending}")


if __name__ == "__main__":
    main()
