# Picture of the routed bde for the README: the routing on metal 2 to 4 and the macro outlines, and for an ECO the
# changed cells in red and the spare cells in blue, each as a 12 um square so that it shows at this scale
# (klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd out=PICTURE.png [-rd marks=MARKS.txt])

import os
import pya

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"

# GDS layer, datatype and colour of each shown layer, bottom up; the outline layer is the picture's own
SHOWN = [
    (1001, 0, 0xffffff),  # die, white (the background of a batch session stays black)
    (69, 20, 0xd05050),   # met2
    (70, 20, 0x40a040),   # met3
    (71, 20, 0xd0a030),   # met4
    (1000, 0, 0x000000),  # macro outlines
    (1002, 0, 0x2050e0),  # spare cells
    (1004, 0, 0x00b0b0),  # spare cells new in the release
    (1003, 0, 0xe01010),  # changed cells
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
layout = view.active_cellview().layout()
top = layout.top_cell()
if layout.cell(MACRO) is None or top.name != "bde":
    print(f"layout_picture: FAIL, {gds} holds no bde with the SRAM cell")
    raise SystemExit(1)

# macro outlines on a layer of the picture's own
outline = layout.layer(1000, 0)
macros = 0
for instance in top.each_inst():
    if instance.cell.name == MACRO:
        top.shapes(outline).insert(instance.bbox())
        macros += 1
top.shapes(layout.layer(1001, 0)).insert(top.bbox())

# cells of an ECO
marks = globals().get("marks", "")
if marks:
    scale = layout.dbu
    half = 6.0
    for line in open(marks):
        kind, x0, y0, x1, y1 = line.split()
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        box = pya.Box(int((x - half) / scale), int((y - half) / scale), int((x + half) / scale), int((y + half) / scale))
        top.shapes(layout.layer({"changed": 1003, "spare": 1002, "new_spare": 1004}[kind], 0)).insert(box)
if macros != 8:
    print(f"layout_picture: FAIL, {macros} macros in {gds}, expected 8")
    raise SystemExit(1)

view.clear_layers()
for layer, datatype, colour in SHOWN:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if layer == 1000 else 0
    if layer == 1001:
        node.frame_color = 0xffffff
    view.insert_layer(view.end_layers(), node)

# The top cell's own shapes only: the routing and the grid, not the insides of the cells.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(out, 1200, 560)
size = os.path.getsize(out)
if size > 300 * 1024:
    print(f"layout_picture: FAIL, {out} is {size // 1024} KB, over 300 KB")
    raise SystemExit(1)
print(f"layout_picture: {out}, {size // 1024} KB")
