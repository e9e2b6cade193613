"""Layout picture from a GDS, upper metals only"""
import os
import re
import sys

import klayout.lay as lay

gds, png, size = sys.argv[1], sys.argv[2], int(sys.argv[3])
shown = sys.argv[4].split(",") if len(sys.argv) > 4 else ["M3", "M4", "M5"]
colours = {"M2": 0x8080ff, "M3": 0x40b040, "M4": 0xe0a000, "M5": 0xd03030, "M6": 0x3060d0, "M7": 0x9040c0}

# load the layout with the kit's layer names
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()

# show the drawn routing layers, solid
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    found = re.search(r"\b(M\d)\s+drawing", properties.name or "")
    metal = found.group(1) if found else ""
    visible = metal in shown
    properties.visible = visible
    if visible:
        properties.dither_pattern = 0
        properties.fill_color = colours.get(metal, 0x808080)
        properties.frame_color = colours.get(metal, 0x808080)
    view.set_layer_properties(layer, properties)
    layer.next()

# draw it
view.zoom_fit()
view.save_image(png, size, size)
print(f"picture: wrote {png}")
