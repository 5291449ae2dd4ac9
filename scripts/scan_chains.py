#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_OUT_GATE = re.compile(r"sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
TIE_LOW = re.compile(r"sg13g2_tielo$")
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("CLK", "SCE", "SCD")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = ("clk", "cfg_clk")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*$", re.S)


def net_name(text):
    return text.strip()


def is_spare(instance):
    return instance.lstrip("\\").startswith(SPARE_PREFIX)


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}      # instance -> (cell, {pin: net})
        self.spans = {}      # instance -> (start, end) of its statement in the text
        self.driver = {}     # net -> (instance, output pin)
        self.alias = {}      # assigned net -> source net
        position = 0
        for statement in self.text.split(";"):
            start = position
            position += len(statement) + 1
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cell, name = match.group(1), net_name(match.group(2))
                pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
                self.cells[name] = (cell, pins)
                self.spans[name] = (start, position - 1)
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                continue
            match = ASSIGN.match(statement)
            if match:
                self.alias[net_name(match.group(1))] = net_name(match.group(2))

    def source(self, net):
        # back through assignments, buffers and inverters to the first other driver
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.alias:
                net = self.alias[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return net, None, inverted
            cell = self.cells[driver[0]][0]
            if BUFFER.match(cell):
                net = self.cells[driver[0]][1]["A"]
            elif INVERTER.match(cell):
                net = self.cells[driver[0]][1]["A"]
                inverted = not inverted
            else:
                return net, driver, inverted
        raise ValueError(f"combinational loop at {net}")

    def clock_root(self, net):
        for _ in range(100):
            net, driver, inverted = self.source(net)
            if inverted:
                return None
            if driver is None:
                return net if net in CLOCK_PORTS else None
            instance, pin = driver
            if CLOCK_GATE.match(self.cells[instance][0]) and pin == "GCLK":
                net = self.cells[instance][1]["CLK"]
                continue
            return None
        return None

    def tied_low(self, net):
        net, driver, inverted = self.source(net)
        return driver is not None and not inverted and driver[1] == "L_LO" \
            and TIE_LOW.match(self.cells[driver[0]][0]) is not None

    def loose_pins(self, instance):
        pins = self.cells[instance][1]
        return [pin for pin in SPARE_TIED_PINS if pin not in pins or not self.tied_low(pins[pin])]


def trace(netlist, chains):
    problems = []
    flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    spares = {name for name in flops if is_spare(name)}
    tied = {name for name in spares if not netlist.loose_pins(name)}
    found = []
    member = {}

    # ENABLES OF FLOPS AND CLOCK GATES
    for name, (cell, pins) in netlist.cells.items():
        if name in tied:
            continue
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
            net, driver, inverted = netlist.source(pins.get("SCE", "1'b0"))
            if driver is not None or net != "scan_en" or inverted:
                problems.append(f"{name}: SCE is not scan_en")

    # CHAINS FROM SCAN OUT TO SCAN IN
    for chain in range(chains):
        order = []
        inverted_total = False
        net = f"scan_out[{chain}]"
        while True:
            net, driver, inverted = netlist.source(net)
            inverted_total ^= inverted
            if driver is None:
                break
            instance, pin = driver
            cell, pins = netlist.cells[instance]
            if not order and SCAN_OUT_GATE.match(cell) and netlist.source(pins["B"])[0] == "scan_en":
                # the gate that holds scan_out at 0 in functional mode
                net = pins["A"]
                continue
            if instance not in flops or pin not in ("Q", "Q_N"):
                problems.append(f"chain {chain}: {net} is driven by {netlist.cells[instance][0]} {instance}")
                break
            if instance in member:
                problems.append(f"chain {chain}: {instance} already in chain {member[instance]}")
                break
            member[instance] = chain
            inverted_total ^= pin == "Q_N"
            order.append(instance)
            net = netlist.cells[instance][1]["SCD"]
        if net != f"scan_in[{chain}]":
            problems.append(f"chain {chain}: starts at {net}, not at scan_in[{chain}]")
        if inverted_total:
            problems.append(f"chain {chain}: inverts")
        order.reverse()
        roots = {netlist.clock_root(netlist.cells[flop][1]["CLK"]) for flop in order}
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {chain}: clocks {sorted(map(str, roots))}")
        found.append((chain, "/".join(sorted(map(str, roots))), order))

    # FLOPS OUTSIDE EVERY CHAIN
    # A spare flop is left out of the chains only while its clock and both scan pins are tied low.
    tied -= set(member)
    left_out = flops - spares - set(member)
    if left_out:
        problems.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[0]}")
    for name in sorted(spares - tied - set(member)):
        problems.append(f"spare flop {name} in no chain, {'/'.join(netlist.loose_pins(name))} not tied low")
    summary = None
    if spares:
        summary = f"spare flops tied: {len(tied)}, in chains: {len(spares & set(member))}"
    return found, problems, tied, summary


# MUTATED COPIES
def rewired(netlist, edits):
    # edits: (instance, pin, new net)
    changes = {}
    for instance, pin, new in edits:
        changes.setdefault(instance, []).append((pin, new))
    pieces = []
    position = 0
    for instance in sorted(changes, key=lambda name: netlist.spans[name][0]):
        start, end = netlist.spans[instance]
        statement = netlist.text[start:end]
        for pin, new in changes[instance]:
            old = netlist.cells[instance][1][pin]
            written = new + " " if new.startswith("\\") else new
            pattern = re.compile(r"\." + pin + r"\s*\(\s*" + re.escape(old) + r"\s*\)")
            statement, count = pattern.subn(lambda match: f".{pin}({written})", statement)
            if count != 1:
                raise ValueError(f"no {pin} pin found on {instance}")
        pieces += [netlist.text[position:start], statement]
        position = end
    pieces.append(netlist.text[position:])
    return "".join(pieces)


def write_copy(netlist, edits, path):
    with open(path, "w") as out:
        out.write(rewired(netlist, edits))


def cut_link(netlist, order, path):
    # the middle flop takes its scan data from two flops back
    flop = order[len(order) // 2]
    previous = order[len(order) // 2 - 1]
    new = netlist.cells[previous][1]["SCD"]
    write_copy(netlist, [(flop, "SCD", new)], path)
    return flop, new


def unchain(netlist, order, path):
    # the middle flop is bypassed, and its own scan data comes from a tie-low cell
    flop = order[len(order) // 2]
    following = order[len(order) // 2 + 1]
    ties = sorted(name for name, (cell, pins) in netlist.cells.items()
                  if TIE_LOW.match(cell) and "L_LO" in pins)
    if not ties:
        raise ValueError("no tie-low cell to take the scan data")
    tie = netlist.cells[ties[0]][1]["L_LO"]
    write_copy(netlist, [(following, "SCD", netlist.cells[flop][1]["SCD"]), (flop, "SCD", tie)], path)
    return flop, tie


def enable_spare(netlist, tied, path):
    if not tied:
        raise ValueError("no tied spare flop to put on scan_en")
    flop = sorted(tied)[0]
    write_copy(netlist, [(flop, "SCE", "scan_en")], path)
    return flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", help="SystemVerilog include with the chain lengths")
    mutation = parser.add_mutually_exclusive_group()
    mutation.add_argument("--cut", type=int, metavar="CHAIN", help="chain to cut in the copy")
    mutation.add_argument("--unchain", type=int, metavar="CHAIN",
                          help="chain whose middle flop is taken out in the copy, with its SCD tied low")
    mutation.add_argument("--spare-scan-en", action="store_true",
                          help="move the SCE of one tied spare flop onto scan_en in the copy")
    parser.add_argument("--out", help="netlist copy with the mutation")
    args = parser.parse_args()
    if (args.cut is not None or args.unchain is not None or args.spare_scan_en) and not args.out:
        parser.error("a mutation needs --out")

    netlist = Netlist(args.netlist)
    port = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", netlist.text)
    if port is None:
        print("FAIL no scan_out port")
        return 1
    found, problems, tied, summary = trace(netlist, int(port.group(1)) + 1)

    for chain, clock, order in found:
        first = order[0] if order else "-"
        last = order[-1] if order else "-"
        print(f"chain {chain:2d}  {clock:8s} {len(order):5d} flops  {first} ... {last}")
    total = sum(len(order) for _, _, order in found)
    print(f"{total} flops in {len(found)} chains")
    if summary:
        print(summary)
    for problem in problems:
        print(f"FAIL {problem}")

    if args.header:
        lengths = ", ".join(str(len(order)) for _, _, order in found)
        with open(args.header, "w") as out:
            out.write(f"localparam int CHAIN_COUNT = {len(found)};\n")
            out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")

    if args.cut is not None:
        flop, source = cut_link(netlist, found[args.cut][2], args.out)
        print(f"cut: {flop} takes SCD from {source}")
    if args.unchain is not None:
        flop, tie = unchain(netlist, found[args.unchain][2], args.out)
        print(f"unchain: {flop} leaves chain {args.unchain}, SCD on {tie}")
    if args.spare_scan_en:
        flop = enable_spare(netlist, tied, args.out)
        print(f"spare on scan_en: {flop} takes SCE from scan_en")

    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
