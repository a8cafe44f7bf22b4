# klayout -b -r flow/routed_image.py -rd gds=FINAL.gds -rd lyp=LAYERS.lyp -rd png=PICTURE.png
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
view.zoom_fit()
view.save_image(png, 900, 610)
