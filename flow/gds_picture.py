import os
import re
import sys

import pya


def fail(message):
    print(f"gds_picture: {message}", file=sys.stderr)
    sys.exit(1)


gds = globals().get("gds", "")
out = globals().get("out", "")
lyp = globals().get("lyp", "")
if not gds or not out:
    fail("the input and output are given as -rd gds=IN.gds -rd out=OUT.png")
pixels = str(globals().get("width", 600))
if not pixels.isdigit() or int(pixels) < 1:
    fail(f"width {pixels} is not a positive number of pixels")
width = int(pixels)
if lyp and not os.path.isfile(lyp):
    fail(f"{lyp} does not exist")
if not os.path.isfile(gds):
    fail(f"{gds} does not exist")
if os.path.getsize(gds) == 0:
    fail(f"{gds} is empty")

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds} cannot be read: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{gds} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
if top.bbox().empty():
    fail(f"{gds} has no shapes under {top.name}")

# die area, or the extent of the layout without one
die = pya.DBox()
die_layer = layout.find_layer(235, 0)
if die_layer is not None:
    for shape in top.shapes(die_layer).each():
        die += shape.dbbox()
if die.empty():
    die = top.dbbox()

# macro outlines
# the SRAMs have no GDS, so each empty cell gets a box of its LEF size, read
# from the platform that holds the layer properties
macro_layer = layout.layer(pya.LayerInfo("macros"))
lef_dir = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(lyp))), "lef") if lyp else ""
for cell in layout.each_cell():
    if not cell.is_empty() or cell.parent_cells() == 0:
        continue
    size = None
    lef = os.path.join(lef_dir, f"{cell.name}.lef")
    if lef_dir and os.path.isfile(lef):
        with open(lef) as text:
            macro = re.search(rf"MACRO\s+{re.escape(cell.name)}\s(.*?)\sEND\s+{re.escape(cell.name)}\b",
                              text.read(), re.S)
        if macro:
            size = re.search(r"\sSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if size is None:
        print(f"gds_picture: warning, no LEF size for the empty cell {cell.name}, so it is not outlined")
        continue
    cell.shapes(macro_layer).insert(pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))

# power straps
# wide M5 shapes get a layer of their own, drawn over the signal wires
strap_layer = layout.layer(pya.LayerInfo("straps"))
m5 = layout.find_layer(50, 0)
if m5 is not None:
    strap_width = round(0.1 / layout.dbu)
    for cell in layout.each_cell():
        for shape in cell.shapes(m5).each():
            if min(shape.bbox().width(), shape.bbox().height()) >= strap_width:
                cell.shapes(strap_layer).insert(shape)

# picture layers, bottom up: source, fill, frame, pattern, frame width
# the top's M8 and M9 grid covers a third of the die, so it is dotted
solid, hollow, dots = 0, 1, 3
picture_layers = [
    ("100/0", 0x285c6a, 0x285c6a, solid, 1),
    ("40/0", 0x2e9460, 0x2e9460, solid, 1),
    ("50/0", 0x3c6ccc, 0x3c6ccc, solid, 1),
    ("macros", 0x70560c, 0xffc800, solid, 2),
    ("straps", 0xff3a50, 0xff3a50, solid, 1),
    ("80/0", 0xff3a50, 0xff3a50, dots, 0),
    ("90/0", 0xff3a50, 0xff3a50, dots, 0),
    ("235/0", 0xffffff, 0xffffff, hollow, 2),
]

# outlines alone are no picture
content = [layout.find_layer(pya.LayerInfo.from_string(source)) for source, *_ in picture_layers[:-1]]
if all(layer is None or top.begin_shapes_rec(layer).at_end() for layer in content):
    fail(f"{gds} has no shapes on the picture layers (cell boundaries, M4, M5, M8, M9 or macros)")

view = pya.LayoutView()
view.set_config("background-color", "#0a0c10")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for source, fill, frame, pattern, frame_width in picture_layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# a margin of 1% keeps the die outline in the picture
height = max(1, round(width * die.height() / die.width()))
target = die.enlarged(die.width() * 0.01, die.height() * 0.01)
view.save_image_with_options(out, width, height, 0, 1, 0, target, False)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    fail(f"{out} was not written")
print(f"gds_picture: {out}, {width} x {height} pixels, die {die.width():.3f} x {die.height():.3f} um")
