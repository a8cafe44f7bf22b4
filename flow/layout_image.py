# klayout -b -r flow/layout_image.py -rd layout=PLACED.def -rd png=PICTURE.png
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "sg13g2_tech.lef",
    platform + "sg13g2_stdcell.lef",
    srams + "RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    srams + "RM_IHPSG13_2P_512x16_c2_bm_bist.lef",
]
# cell outlines come from the LEF abstracts, since no GDS is read
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
placed = pya.Layout()
placed.read(layout, options)
design = placed.top_cell()

# one box a cell, on a few flat layers
picture = pya.Layout()
picture.dbu = placed.dbu
top = picture.create_cell(design.name)
names = ["die", "keepout", "cells", "macros", "pins"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(design.bbox())
for instance in design.each_inst():
    if instance.cell.name.upper().startswith("VIA"):
        continue
    kind = "macros" if instance.cell.name.startswith("RM_IHPSG13") else "cells"
    top.shapes(layers[kind]).insert(instance.bbox())
for kind, source in (("keepout", "PLACEMENT_BLK"), ("pins", "Metal2.PIN"), ("pins", "Metal3.PIN")):
    index = placed.find_layer(pya.LayerInfo(source))
    if index is None:
        continue
    for shape in design.shapes(index).each():
        box = shape.bbox()
        top.shapes(layers[kind]).insert(box.enlarged(3000, 3000) if kind == "pins" else box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()
colours = {"die": 0x000000, "keepout": 0xe8c070, "cells": 0x3060c0, "macros": 0x909090, "pins": 0xd02020}
for number, name in enumerate(names, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 610)
