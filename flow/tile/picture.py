# Placement picture by unit

import sys
import klayout.db as db
import klayout.lay as lay

placement, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cfr_tile")

# collect the boxes of each unit
units = {}
centres = {}
with open(placement) as table:
    for line in table:
        unit, *corners = line.split("\t")
        unit = unit.replace("\\", "")
        x0, y0, x1, y1 = (float(value) for value in corners)
        if unit not in units:
            units[unit] = layout.layer(len(units) + 1, 0, unit)
            centres[unit] = [0.0, 0.0, 0]
        top.shapes(units[unit]).insert(db.DBox(x0, y0, x1, y1))
        centre = centres[unit]
        centre[0] += (x0 + x1) / 2
        centre[1] += (y0 + y1) / 2
        centre[2] += 1

# label each unit at its centre
labels = layout.layer(100, 0, "labels")
for unit, (x, y, count) in centres.items():
    if unit not in ("die", "taps", "pins"):
        label = db.DText(unit, db.DTrans(db.DVector(x / count, y / count)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(label)
saved = picture.replace(".png", ".oas")
layout.write(saved)

# colour each unit and save the view
palette = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa6a600,
           0xa65628, 0xf781bf, 0x00a0a0, 0x4040ff, 0x40c040, 0xc04040]
view = lay.LayoutView()
view.load_layout(saved, False)
view.clear_layers()
colors = {"die": 0x000000, "taps": 0xc0c0c0, "pins": 0x000000}
for unit in units:
    if unit not in colors:
        colors[unit] = palette[len([name for name in colors if name not in ("die", "taps", "pins")]) % len(palette)]
for index, unit in enumerate(units):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = unit
    properties.fill_color = colors[unit]
    properties.frame_color = colors[unit]
    properties.dither_pattern = 1 if unit == "die" else 0
    properties.width = 2 if unit == "die" else 0
    view.insert_layer(view.end_layers(), properties)
text = lay.LayerPropertiesNode()
text.source = "100/0"
text.frame_color = 0x000000
view.insert_layer(view.end_layers(), text)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2")
view.set_config("text-font", "0")
view.max_hier()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.03, box.height() * 0.03))
view.save_image(picture, 600, 600)
print("picture: " + ", ".join(f"{unit} #{colors[unit]:06x}" for unit in units))
