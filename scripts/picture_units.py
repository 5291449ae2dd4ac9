import os
import sys

import klayout.db as db
import klayout.lay as lay

LAYOUT_DIR = os.environ["LAYOUT_DIR"]
WIDTH = 1600                             # pixels
TEXT_HEIGHT = 36.0                       # um, about 21 pixels
ROW_PITCH = 60.0

# UNITS
# key in vdu_units.boxes, legend text, colour; later ones are drawn on top
UNITS = [
    ("other", "other", 0xa0a0a0),
    ("ingress", "ingress", 0xe6194b),
    ("queue", "header queue", 0x4363d8),
    ("store", "channel store", 0x3cb44b),
    ("sequencer", "read sequencer", 0xf58231),
    ("lane_0", "lane 0", 0x911eb4),
    ("lane_1", "lane 1", 0x42d4f4),
    ("lane_2", "lane 2", 0xf032e6),
    ("lane_3", "lane 3", 0xbfef45),
    ("fold", "fold selector", 0x9a6324),
    ("egress", "egress", 0x469990),
    ("regs", "register file and port", 0xffd700),
    ("clock", "clock buffers", 0x000000),
    ("spare", "spare cells", 0xff0000),
]
OUTLINES = [
    ("fence", "placement fence", 0x606060, 1),
    ("macro", "SRAM macro", 0x000000, 3),
]


def fail(message):
    sys.exit(f"picture_units: {message}")


# BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdu")
layer_of = {}
for number, (key, *rest) in enumerate(UNITS + OUTLINES, start=1):
    layer_of[key] = layout.layer(number, 0)
text_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
die = None
counts = dict.fromkeys(layer_of, 0)
with open(os.path.join(LAYOUT_DIR, "vdu_units.boxes")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.DBox(*map(float, corners))
        if kind == "die":
            die = box
        elif kind in layer_of:
            top.shapes(layer_of[kind]).insert(box)
            counts[kind] += 1
        elif kind != "core":
            fail(f"unknown unit {kind}")
if die is None or counts["macro"] == 0 or counts["queue"] == 0:
    fail("no die, macros or queue cells in vdu_units.boxes")
top.shapes(die_layer).insert(die)

# LEGEND
# Four columns under the die, swatch and text for each unit and outline.
columns = 4
column_width = die.width() / columns
generator = db.TextGenerator.default_generator()
magnification = TEXT_HEIGHT / (generator.height() * generator.dbu())
legend = UNITS + [(key, text, colour) for key, text, colour, width in OUTLINES]
for index, (key, text, colour) in enumerate(legend):
    x = die.left + (index % columns) * column_width
    y = die.bottom - ROW_PITCH * (index // columns + 1)
    swatch = db.DBox(x, y, x + TEXT_HEIGHT * 1.5, y + TEXT_HEIGHT)
    top.shapes(layer_of[key]).insert(swatch)
    words = generator.text(text, layout.dbu, magnification)
    words.move(db.Vector(round((x + TEXT_HEIGHT * 2) / layout.dbu), round(y / layout.dbu)))
    top.shapes(text_layer).insert(words)
source = os.path.relpath(os.path.join(LAYOUT_DIR, "final.def"))
words = generator.text(source, layout.dbu, magnification * 0.7)
rows = (len(legend) + columns - 1) // columns
words.move(db.Vector(round(die.left / layout.dbu), round((die.bottom - ROW_PITCH * (rows + 1)) / layout.dbu)))
top.shapes(text_layer).insert(words)

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def add_layer(index, colour, fill, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


for number, (key, text, colour) in enumerate(UNITS, start=1):
    add_layer(number, colour, True, 0)
for number, (key, text, colour, width) in enumerate(OUTLINES, start=len(UNITS) + 1):
    add_layer(number, colour, False, width)
add_layer(100, 0x000000, True, 0)
add_layer(101, 0x000000, False, 1)

area = top.dbbox().enlarged(20.0, 20.0)
height = round(WIDTH * area.height() / area.width())
view.max_hier()
view.zoom_box(area)
png = os.path.join(LAYOUT_DIR, "vdu_units.png")
view.save_image_with_options(png, WIDTH, height, 0, 0, 0, area, False)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail(f"no picture in {png}")
