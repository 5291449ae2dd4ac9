import argparse
import sys

import klayout.db as db

# Fill, decap and antenna cells are periodic in the site, so a move of one site can leave the
# merged layers as they were. A logic cell is moved instead.
SKIP = ("fill", "decap", "antenna")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--dx-um", type=float, default=0.48)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.top_cell()

    # FIRST LOGIC CELL
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("sg13g2_") or any(word in name for word in SKIP):
            continue
        position = instance.trans.disp
        if chosen is None or (position.y, position.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
            chosen = instance
    if chosen is None:
        print(f"FAIL no standard cell instance in {top.name}")
        sys.exit(1)

    # MOVE AND WRITE
    before = chosen.trans.disp
    chosen.transform(db.Trans(round(arguments.dx_um / layout.dbu), 0))
    after = chosen.trans.disp
    print(f"moved {chosen.cell.name} from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
          f"to ({after.x * layout.dbu:.3f}, {after.y * layout.dbu:.3f}) um")
    layout.write(arguments.out)


main()
