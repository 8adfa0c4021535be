# Placement picture
import os
import pya

colors = {"die": 0xf4f4f4, "cells": 0x8a8a8a, "macros": 0x5b8fd6, "fences": 0xe0a030, "pins": 0xd02020}

layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("placement")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colors)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "pins":
            box = box.enlarged(400, 400)
        canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, color) in enumerate(colors.items()):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@{index + 1}"
    layer.fill_color = color
    layer.frame_color = color if name != "die" else 0x000000
    layer.dither_pattern = 1 if name == "fences" else 0
    view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
bbox = canvas.dbbox()
width = 1600
view.save_image(os.environ["PICTURE"], width, int(width * bbox.height() / bbox.width()))
