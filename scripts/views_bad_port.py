#!/usr/bin/env python3
"""Write a bad copy of one corner's view for one input port, for the views' timing check to fail on.

  views_bad_port.py lib  PORT DELTA_NS IN.lib  OUT.lib   the port's setup constraints DELTA_NS larger
  views_bad_port.py spef PORT CAP      IN.spef OUT.spef  the port's node CAP more capacitance (C_UNIT)

Stops with status 1 if it changed nothing."""
import re
import sys


def bad_lib(port, delta, text):
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"no pin {port} in the model")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    changed = 0
    out = []
    for arc in re.split(r"(?=\n      timing\(\))", block):
        if "timing_type : setup_rising;" in arc:
            def shift(match):
                nonlocal changed
                changed += 1
                return f"{float(match.group(0)) + delta:g}"
            arc = re.sub(r"(?<=[\"(,])-?[0-9.]+(?:e-?[0-9]+)?(?=[\",])", shift, arc)
        out.append(arc)
    if not changed:
        sys.exit(f"no setup constraint of {port} in the model")
    print(f"{port}: {changed} setup constraint values {delta:+g} ns")
    return text[:start] + "".join(out) + text[start + len(block):]


def bad_spef(port, cap, text):
    name = re.search(rf"^\*(\d+) {re.escape(port)}$", text, re.M)
    if not name:
        sys.exit(f"no name {port} in the SPEF's name map")
    head = re.search(rf"^\*D_NET \*{name.group(1)} ([0-9.e-]+)$", text, re.M)
    if not head:
        sys.exit(f"no net {port} in the SPEF")
    node = re.compile(rf"^(\d+ {re.escape(port)} )([0-9.e-]+)$", re.M)
    match = node.search(text, head.end())
    if not match or text.find("*END", head.end()) < match.start():
        sys.exit(f"no capacitance at the node {port} in its net")
    total = float(head.group(1)) + cap
    print(f"{port}: node capacitance {match.group(2)} -> {float(match.group(2)) + cap:g}, net {total:g}")
    text = text[:match.start()] + f"{match.group(1)}{float(match.group(2)) + cap:g}" + text[match.end():]
    return text[:head.start()] + f"*D_NET *{name.group(1)} {total:g}" + text[head.end():]


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("lib", "spef"):
        sys.exit(__doc__)
    kind, port, amount, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    changed = (bad_lib if kind == "lib" else bad_spef)(port, float(amount), text)
    if changed == text:
        sys.exit("nothing changed")
    with open(target, "w") as file:
        file.write(changed)


if __name__ == "__main__":
    main()
