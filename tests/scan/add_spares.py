#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains

PREFIX = "spare_scan"
TIE_SHARE = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--groups", type=int, default=2, help="spare groups of two flops and two gates")
    parser.add_argument("--use", type=int, metavar="CHAIN",
                        help="chain that takes the first spare flop in its middle")
    args = parser.parse_args()

    netlist = scan_chains.Netlist(args.netlist)
    if any(name.lstrip("\\").startswith(PREFIX) for name in netlist.cells):
        print(f"the netlist already has {PREFIX} cells")
        return 1
    port = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", netlist.text)
    if port is None:
        print("no scan_out port")
        return 1

    # SPARE CELLS
    cells = []
    low = []
    high = []
    for group in range(args.groups):
        for index in range(2):
            name = f"{PREFIX}{group}_flop{index}"
            cells.append([name, "sg13g2_sdfrbpq_1", {}])
            low += [(name, pin) for pin in ("D", "CLK", "SCE", "SCD")]
            high.append((name, "RESET_B"))
        cells.append([f"{PREFIX}{group}_nor2b0", "sg13g2_nor2b_1", {}])
        low += [(cells[-1][0], "A"), (cells[-1][0], "B_N")]
        cells.append([f"{PREFIX}{group}_nand2_0", "sg13g2_nand2_1", {}])
        low += [(cells[-1][0], "A"), (cells[-1][0], "B")]

    # USED SPARE
    # It sits between the middle flop of the chain and the one after it, on that flop's clock
    # leaf and scan enable.
    edits = []
    wires = []
    if args.use is not None:
        found, problems, _, _ = scan_chains.trace(netlist, int(port.group(1)) + 1)
        if problems:
            print("the netlist fails the chain trace")
            return 1
        order = found[args.use][2]
        following = netlist.cells[order[len(order) // 2 + 1]][1]
        used = cells[0][0]
        output = f"{used}_q"
        low = [(name, pin) for name, pin in low if name != used or pin == "D"]
        cells[0][2] = {"CLK": following["CLK"], "SCE": following["SCE"], "SCD": following["SCD"], "Q": output}
        edits.append((order[len(order) // 2 + 1], "SCD", output))
        wires.append(output)

    # TIE CELLS
    # New tie cells are numbered on from the netlist's own, each shared by up to eight pins.
    numbers = [int(number) for number in re.findall(r"\btie_group_(\d+)_out\b", netlist.text)]
    number = max(numbers, default=-1) + 1
    ties = []
    for cell, pin_name, pins in (("sg13g2_tielo", "L_LO", low), ("sg13g2_tiehi", "L_HI", high)):
        for start in range(0, len(pins), TIE_SHARE):
            net = f"tie_group_{number}_out"
            ties.append(f" {cell} tie_group_{number} (.{pin_name}({net}));\n")
            wires.append(net)
            for name, pin in pins[start:start + TIE_SHARE]:
                next(entry for entry in cells if entry[0] == name)[2][pin] = net
            number += 1

    # NETLIST COPY
    text = scan_chains.rewired(netlist, edits)
    declarations = "".join(f" wire {net};\n" for net in wires)
    first_wire = text.index("\n wire ") + 1
    statements = ties + [
        f" {cell} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins.items()) + ");\n"
        for name, cell, pins in cells]
    end = text.rindex("endmodule")
    with open(args.out, "w") as out:
        out.write(text[:first_wire] + declarations + text[first_wire:end] + "".join(statements) + text[end:])
    print(f"{len(cells)} spare cells, {len(ties)} tie cells added" +
          (f", {cells[0][0]} used in chain {args.use}" if args.use is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
