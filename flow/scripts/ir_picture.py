# Map of the static drop at each instance, drawn from an analyze_power_grid voltage file

import csv
import os
import re

import pya

# Drop bands in % of the supply, green to red, with everything above the last in dark red
BANDS = [0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 1.8, 2.25]
COLORS = [0x1a9850, 0x66bd63, 0xa6d96a, 0xd9ef8b, 0xfee08b, 0xfdae61, 0xf46d43, 0xd73027, 0x7f0000]

net = os.environ["IR_NET"]
supply = float(os.environ["IR_SUPPLY"])
width, height = (float(value) for value in os.environ["IR_DIE_UM"].split())

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("drop")
outline = picture.layer(1, 0)
layers = [picture.layer(10 + band, 0) for band in range(len(COLORS))]
canvas.shapes(outline).insert(pya.DBox(0, 0, width, height))

# Cells as 1 um squares, a hardened block's single point as a 6 um square
with open(os.environ["IR_VOLTAGE_FILE"]) as stream:
    for row in csv.DictReader(stream):
        voltage = float(row["Voltage"])
        drop = 100.0 * (supply - voltage if net.startswith("VDD") else voltage) / supply
        band = sum(drop >= limit for limit in BANDS)
        x, y = float(row["X location"]), float(row["Y location"])
        half = 3.0 if re.fullmatch(r"u_slice\d+", row["Instance"]) else 0.5
        canvas.shapes(layers[band]).insert(pya.DBox(x - half, y - half, x + half, y + half))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    color = 0x404040 if number == 1 else COLORS[number - 10]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if number == 1 else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IR_PNG"], int(os.environ["IR_WIDTH"]), int(os.environ["IR_HEIGHT"]))
