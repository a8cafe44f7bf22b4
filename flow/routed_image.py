# klayout -b -r flow/routed_image.py -rd gds=FINAL.gds -rd lyp=LAYERS.lyp -rd png=PICTURE.png
#     [-rd box=X1,Y1,X2,Y2] [-rd size=WIDTHxHEIGHT]
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing metal only, without pin, text and fill purposes
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (189, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in shown
    iterator.next()
view.max_hier()

# optional: box=X1,Y1,X2,Y2 in um for a detail, size=WIDTHxHEIGHT in pixels
box = globals().get("box")
if box:
    x1, y1, x2, y2 = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
width, height = (int(value) for value in globals().get("size", "900x610").split("x"))
view.save_image(png, width, height)
