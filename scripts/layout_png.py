# klayout -zz -r scripts/layout_png.py -rd def=DESIGN.def -rd lefs="A.lef B.lef" -rd out=doc/layout.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "1010/0"
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)
top = layout.top_cell()

# a flat picture: cells and memories as filled boxes, straps and the notch as drawn, pins as markers big enough to see
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("lvd")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for name, target in (("PLACEMENT_BLK", (21, 0)), ("Metal5", (15, 0)), ("TopMetal1", (17, 0))):
        if info.name == name or (not info.name and (info.layer, info.datatype) == target):
            canvas.shapes(picture.layer(*target)).insert(top.shapes(index))
cells = picture.layer(1000, 0)
memories = picture.layer(1001, 0)
markers = picture.layer(1002, 0)
outline = picture.layer(1003, 0)
canvas.shapes(outline).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("RM_"):
        canvas.shapes(memories).insert(inst.bbox())
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        canvas.shapes(cells).insert(inst.bbox())
marker = int(6.0 / layout.dbu)
for layer in (9, 11):
    index = layout.find_layer(pya.LayerInfo(layer, 2))
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(markers).insert(shape.bbox().enlarged(marker, marker))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

styles = [
    ((1003, 0), "#ffffff", 1, "die"),
    ((21, 0), "#f0c8c8", 0, "notch blockage"),
    ((1001, 0), "#7f8fa6", 0, "memories"),
    ((1000, 0), "#2e8b57", 0, "cells"),
    ((15, 0), "#d4a017", 0, "Metal5 straps"),
    ((17, 0), "#c0392b", 0, "TopMetal1 straps"),
    ((1002, 0), "#1f3fbf", 0, "pins"),
]
view.clear_layers()
for (layer, datatype), color, pattern, name in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(out, int(width) if "width" in globals() else 1600, int(height) if "height" in globals() else 820)
