# Layout picture of a GDS, in the kit's layer colours
import os
import pya

view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_GDS"], 0)
view.load_layer_props(os.environ["LAYOUT_LAYERS"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = 600
view.save_image(os.environ["LAYOUT_PICTURE"], int(height * box.width() / box.height()), height)
