import os

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LEF_FILES = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef"),
]
GDS_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT, "sg13g2_sram", "gds", SRAM + ".gds"),
]
TOP = "vdu"

# The kit's map puts pin shapes on datatype 2, beside the drawn metal, and labels on 25.
PIN_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}


# KLayout ignores sys.exit in a script, so a failure is raised.
def fail(message):
    raise RuntimeError(message)


def reader_options():
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = LEF_FILES
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def main():
    def_path = globals().get("def")
    out_path = globals().get("out")
    if not def_path or not out_path:
        fail("usage: klayout -b -r gds.py -rd def=FINAL.def -rd out=OUT.gds")

    layout = db.Layout()
    layout.read(def_path, reader_options())
    top = layout.cell(TOP)
    if top is None:
        fail(f"no cell {TOP} in {def_path}")

    # The cells are read as LEF abstracts. Their shapes are cleared and the kit's layouts
    # are read over them, cell by cell of the same name.
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            cell.clear()
    for path in GDS_FILES:
        layout.read(path)

    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
    )
    if empty:
        fail(f"cells without layout: {' '.join(empty)}")

    labels = 0
    pins = 0
    for name, number in PIN_LAYERS.items():
        pin_layer = layout.find_layer(number, 2)
        label_layer = layout.find_layer(number, 25)
        if pin_layer is not None:
            pins += top.shapes(pin_layer).size()
        if label_layer is not None:
            labels += top.shapes(label_layer).size()
    print(f"top pins: {pins} shapes, {labels} labels")
    if pins == 0 or labels == 0:
        fail("the top cell has no pin shapes or no labels")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(out_path, options)
    print(f"wrote {out_path}: {len(list(top.each_child_cell()))} child cells")


main()
