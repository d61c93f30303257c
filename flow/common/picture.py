import os

import klayout.db as db
import klayout.lay as lay

colours = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
names = {}

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, *corners = line.split()
        if group not in layers:
            names[len(layers) + 1] = group
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.add_missing_layers()
view.max_hier()

groups = os.environ["PICTURE_GROUPS"].split()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    group = names.get(properties.source_layer)
    if group == "die":
        properties.fill_color = 0xFFFFFF
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif group == "pin":
        properties.fill_color = properties.frame_color = 0xE00000
        properties.dither_pattern = 0
    elif group in groups:
        colour = int(colours[groups.index(group) % len(colours)][1:], 16)
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0
    else:
        properties.fill_color = properties.frame_color = 0xB0B0B0
        properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1300, 960)
