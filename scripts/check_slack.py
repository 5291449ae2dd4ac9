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


def read_sections(report):
    """Worst slack and allowance of each '# title' section; the allowance is 0 unless given."""
    sections = []
    with open(report) as text:
        for line in text:
            line = line.strip()
            if line.startswith("# "):
                sections.append({"title": line[2:], "worst": None, "allowed": 0.0})
                continue
            worst = re.match(r"worst slack (-?\d+\.\d+) ns$", line)
            allowed = re.match(r"allowed (-?\d+\.\d+) ns$", line)
            if (worst or allowed) and not sections:
                sections.append({"title": "report", "worst": None, "allowed": 0.0})
            if worst:
                sections[-1]["worst"] = float(worst.group(1))
            elif allowed:
                sections[-1]["allowed"] = float(allowed.group(1))
    return sections


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_slack.py REPORT PENDING KEY")
    report, pending, key = sys.argv[1:]
    sections = read_sections(report)
    if not sections:
        sys.exit(f"FAIL {report}: no 'worst slack' line")
    missed = []
    for section in sections:
        if section["worst"] is None:
            sys.exit(f"FAIL {report}: section '{section['title']}' has no 'worst slack' line")
        figure = f"{section['title']}: worst slack {section['worst']:.3f} ns, allowed {section['allowed']:.3f} ns"
        if section["worst"] < section["allowed"]:
            missed.append(figure)
        else:
            print(f"PASS {key}: {figure}")
    listed = key in pending_keys(pending)
    if not missed and listed:
        sys.exit(f"FAIL {key}: nothing misses, but the key stands in {pending}; remove its row")
    for figure in missed:
        print(f"{'OPEN' if listed else 'FAIL'} {key}: {figure}" + (f", listed in {pending}" if listed else ""))
    if missed and not listed:
        sys.exit(f"FAIL {key}: not listed in {pending}")


if __name__ == "__main__":
    main()
