# Routed top picture: routing layers M2 to M7 of the final GDS
import os
import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], 0)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()

# GDS layer numbers of M2 to M7
shown = {20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
width = 1600
view.save_image(os.environ["PICTURE"], width, int(width * box.height() / box.width()))
