import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
box_file, png_file = sys.argv[1], sys.argv[2]
colours = {
    "die": 0x000000, "keepout": 0x808080, "macro": 0x404040,
    "rate_banks": 0xd62728, "tracker_banks": 0x1f77b4, "scheduler": 0x2ca02c,
    "packet_builder": 0xff7f0e, "rx_parser": 0x9467bd, "event_queue": 0x8c564b,
    "regs": 0xe377c2, "state_port": 0x17becf, "send_merge": 0xbcbd22,
    "pad_VDD": 0x000000, "pad_VSS": 0x7f00ff,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rtg")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0, unit)
other = layout.layer(100, 0, "other")

# BOXES
with open(box_file) as stream:
    for line in stream:
        unit, name, x0, y0, x1, y1 = line.split()
        unit = unit.replace("\\", "").split("[")[0]
        layer = layers.get(unit, other)
        top.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
# Pads come last, so that no cell hides their outlines.
pads = [(unit, colour) for unit, colour in colours.items() if unit.startswith("pad_")]
cells = [(unit, colour) for unit, colour in colours.items() if not unit.startswith("pad_")]
for unit, colour in cells + [("other", 0xc0c0c0)] + pads:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{unit}"
    properties.source_layer_index = layers.get(unit, other)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if unit not in ("die", "keepout") else 1
    if unit.startswith("pad_"):
        properties.dither_pattern = 1
        properties.width = 2
    if unit == "die":
        properties.dither_pattern = 1
        properties.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 1000)
