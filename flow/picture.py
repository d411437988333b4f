# ============================================================================
# picture.py             Layout picture of a placed database's DEF
# ============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

# With --wires the signal wires on met1 to met4 are drawn too, and fill,
# tap and diode cells are left out so that the wiring shows.
arguments = sys.argv[1:]
wires = "--wires" in arguments
def_file, png_file, *lef_files = [item for item in arguments if item != "--wires"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_labels = False
config.produce_pin_names = False

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Redraw as boxes: die, macros, standard cells, blockages, pins
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
layers = {
    "die": ("#000000", "#ffffff", 1),
    "cells": ("#2a5db0", "#7fa6e0", 0),
    "macros": ("#606060", "#d8d8d8", 0),
    "blockage": ("#d03030", "#d03030", 5),
    "pins": ("#e08000", "#e08000", 0),
}
wire_layers = {
    "met1": ("#9ec5e8", "#9ec5e8", 1),
    "met2": ("#e8b04a", "#e8b04a", 1),
    "met3": ("#5aa05a", "#5aa05a", 1),
    "met4": ("#b05ab0", "#b05ab0", 1),
}
if wires:
    layers = {"die": layers["die"], "macros": layers["macros"], "cells": layers["cells"],
              **wire_layers, "blockage": layers["blockage"], "pins": layers["pins"]}
index = {name: picture.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(layers)}

canvas.shapes(index["die"]).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    box = instance.bbox()
    if box.empty():
        continue
    big = box.width() * source.dbu > 100 and box.height() * source.dbu > 100
    if wires and any(kind in instance.cell.name for kind in ("__fill_", "__tapvpwrvgnd", "__diode")):
        continue
    canvas.shapes(index["macros" if big else "cells"]).insert(box)
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if info.name == "BLOCKAGE":
        for shape in top.shapes(layer_index).each():
            canvas.shapes(index["blockage"]).insert(shape.bbox())
    elif wires and (info.name or "") in wire_layers:
        for shape in top.shapes(layer_index).each():
            canvas.shapes(index[info.name]).insert(shape.bbox())
    elif (info.name or "").endswith(".PIN"):
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) * source.dbu < 1.0:
                canvas.shapes(index["pins"]).insert(box.enlarged(int(3 / source.dbu)))

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, (frame, fill, stipple) in layers.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index[name]
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = stipple
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
print(f"picture: {png_file}")
