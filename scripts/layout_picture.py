#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4 or not sys.argv[3].isdigit() or int(sys.argv[3]) < 100:
    sys.exit("usage: layout_picture.py GDS PNG WIDTH_PX (at least 100)")
gds, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    sys.exit(f"layout_picture: {gds} is missing or empty")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    sys.exit(f"layout_picture: cannot read {gds}: {error}")
if len(layout.top_cells()) != 1:
    sys.exit(f"layout_picture: {gds} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()

# kit layers, as named in sg13g2.lyp
layers = {
    "Activ": (1, 0),
    "DigiBnd": (16, 0),
    "SRAM": (25, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "prBoundary": (189, 4),
}
index = {}
for name, (number, datatype) in layers.items():
    found = layout.find_layer(number, datatype)
    if found is None or top.bbox_per_layer(found).empty():
        sys.exit(f"layout_picture: {gds} has no shapes on {name} ({number}/{datatype})")
    index[name] = found


# signal wires on the top metals hide the cells at this scale, so only the supply
# straps (every shape at least 2 um wide) are copied to a scratch layer and drawn
def straps(name):
    shapes = db.Region(top.begin_shapes_rec(index[name]))
    shapes.merged_semantics = False
    wide = shapes.with_bbox_min(round(2.0 / layout.dbu), None, False)
    if wide.is_empty():
        sys.exit(f"layout_picture: {gds} has no {name} shape 2 um or wider")
    scratch = layout.layer(db.LayerInfo(f"{name} straps"))
    top.shapes(scratch).insert(wide)
    return scratch


# name, layer, colour, dither pattern (0 solid, 1 hollow, 2 half, 3 an eighth), deepest level
styles = [
    ("standard cells", index["Activ"], 0xA39E93, 0, 1),
    ("SRAM periphery", index["DigiBnd"], 0x2A7A5E, 0, 10),
    ("SRAM array", index["SRAM"], 0x57C98F, 0, 10),
    ("Metal5 straps", straps("Metal5"), 0x4A7DFF, 3, 0),
    ("TopMetal1 straps", straps("TopMetal1"), 0xFF9F1A, 2, 0),
    ("outline", index["prBoundary"], 0xC8C8C8, 1, 0),
]

view = lay.LayoutView()
for key, value in [
    ("background-color", "#111418"),
    ("grid-visible", "false"),
    ("text-visible", "false"),
    ("inst-visible", "false"),
    ("drawing-workers", "1"),
]:
    view.set_config(key, value)
view_index = view.show_layout(layout, False)
view.clear_layers()
for name, layer, colour, dither, level in styles:
    properties = lay.LayerPropertiesNode()
    properties.name = name
    properties.source_layer_index = layer
    properties.source_cellview = view_index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.upper_hier_level = level + 1
    view.insert_layer(view.end_layers(), properties)

# filler cells take the free half of every row, so hiding them shows the placement
fillers = [cell for cell in layout.each_cell() if cell.name.startswith(("sg13g2_fill_", "sg13g2_decap_"))]
for cell in fillers:
    view.hide_cell(cell.cell_index(), view_index)

# two times oversampling at the stipple's own resolution blends the dithered straps
# with what lies below them, instead of drawing the pattern
box = top.dbbox()
height = round(width * box.height() / box.width())
view.max_hier_levels = 11
if os.path.exists(image):
    os.remove(image)
view.save_image_with_options(image, width, height, 0, 2, 1, box, False)
if not os.path.isfile(image) or os.path.getsize(image) == 0:
    sys.exit(f"layout_picture: no image written to {image}")
hidden = ", ".join(sorted(cell.name for cell in fillers)) or "none"
print(f"layout_picture: {image} ({width} x {height} px) from cell {top.name}, filler cells hidden: {hidden}")
