import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ECO LAYERS
# Metal fill and its blockage are redrawn with the wiring on the same mask, so they may change
# with it. Every other purpose of these layers (res, mask, boundary, OPC and the rest) must stay.
ECO_METALS = {f"Metal{number}" for number in range(1, 6)}
ECO_VIAS = {f"Via{number}" for number in range(1, 5)}
METAL_PURPOSES = {"drawing", "pin", "text", "filler", "nofill"}
VIA_PURPOSES = {"drawing"}

TILE_UM = 250.0
ODD_SHAPES = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def may_change(name):
    layer, _, purpose = name.partition(".")
    if layer in ECO_METALS:
        return purpose in METAL_PURPOSES
    if layer in ECO_VIAS:
        return purpose in VIA_PURPOSES
    return False


# KIT LAYER NAMES
def kit_layer_names():
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set, so the kit's layer names cannot be read")
    technology_file = os.path.join(
        os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
    if not os.path.isfile(technology_file):
        fail(f"no technology file {technology_file}")
    technology = db.Technology()
    technology.load(technology_file)
    properties_file = technology.eff_layer_properties_file()
    if not os.path.isfile(properties_file):
        fail(f"no layer properties file {properties_file}")

    names = {}
    for node in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)", (node.findtext("source") or "").strip())
        name = (node.findtext("name") or "").strip()
        if source and name:
            names[(int(source[1]), int(source[2]))] = name
    if not names:
        fail(f"no layer names in {properties_file}")
    return names


# LAYOUTS
def read_top(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def odd_shapes(layout, index):
    if index is None:
        return 0
    return sum(1 for cell in layout.each_cell() for _ in cell.shapes(index).each(ODD_SHAPES))


# XOR
# The tiles are clipped on output, so the pieces are merged again before they are counted.
def polygon_difference(base, eco, base_index, eco_index, threads):
    processor = db.TilingProcessor()
    for variable, (layout, top), index in (("a", base, base_index), ("b", eco, eco_index)):
        if index is None:
            processor.input(variable, db.Region())
        else:
            processor.input(variable, top.begin_shapes_rec(index))
    difference = db.Region()
    processor.output("x", difference)
    processor.dbu = base[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute("mask XOR")
    difference.merge()
    return difference.count(), difference.area() * base[0].dbu ** 2


def flat_texts(top, index):
    found = collections.Counter()
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def text_difference(base_top, eco_top, base_index, eco_index):
    base_texts = flat_texts(base_top, base_index)
    eco_texts = flat_texts(eco_top, eco_index)
    return sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        fail("--threads must be 1 to 4")

    started = time.time()
    names = kit_layer_names()
    base = read_top(arguments.base)
    eco = read_top(arguments.eco)
    if base[0].dbu != eco[0].dbu:
        fail(f"database units differ: {base[0].dbu} against {eco[0].dbu}")
    print(f"read both layouts in {time.time() - started:.0f} s: top cells {base[1].name} and {eco[1].name}")

    # COMPARE EACH LAYER
    keys = set()
    failures = []
    for layout, _ in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                failures.append(f"layer {info} has no GDS layer and datatype, so it cannot be read")
            else:
                keys.add((info.layer, info.datatype))

    rows = []
    for key in sorted(keys):
        layer_started = time.time()
        name = names.get(key, "unnamed")
        base_index = layer_index(base[0], key)
        eco_index = layer_index(eco[0], key)
        label = f"{key[0]}/{key[1]} {name}"
        if name == "unnamed":
            failures.append(f"{label}: the kit names no layer {key[0]}/{key[1]}")
        odd = odd_shapes(base[0], base_index) + odd_shapes(eco[0], eco_index)
        if odd:
            failures.append(f"{label}: {odd} shapes that are neither polygons nor texts cannot be compared")

        polygons, area = polygon_difference(base, eco, base_index, eco_index, arguments.threads)
        texts = text_difference(base[1], eco[1], base_index, eco_index)
        changed = polygons > 0 or texts > 0
        allowed = may_change(name)
        rows.append((key, name, polygons, texts, area, changed, allowed))
        print(f"{label}: {polygons} polygons, {texts} texts, {area:.3f} um2 differ, "
              f"{'changed' if changed else 'unchanged'}, {'may change' if allowed else 'must stay'} "
              f"({time.time() - layer_started:.0f} s)")
        if changed and not allowed:
            failures.append(f"{label} changed: {polygons} polygons, {texts} texts, {area:.3f} um2")

    # REPORT
    with open(arguments.out, "w") as report:
        report.write(f"base {arguments.base} ({base[1].name})\neco  {arguments.eco} ({eco[1].name})\n\n")
        report.write(f"{'layer':>5} {'name':<20} {'datatype':>8} {'polygons':>9} {'texts':>7} "
                     f"{'area_um2':>12} {'changed':>7} {'may_change':>10}\n")
        for (layer, datatype), name, polygons, texts, area, changed, allowed in rows:
            report.write(f"{layer:>5} {name:<20} {datatype:>8} {polygons:>9} {texts:>7} {area:>12.3f} "
                         f"{'yes' if changed else 'no':>7} {'yes' if allowed else 'no':>10}\n")
        report.write("\nchanged: " + " ".join(row[1] for row in rows if row[5]) + "\n")
        report.write("\n".join(f"FAIL {failure}" for failure in failures) or "PASS metal-only change")
        report.write("\n")

    print(f"compared {len(rows)} layers in {time.time() - started:.0f} s, report {arguments.out}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS metal-only change")


main()
