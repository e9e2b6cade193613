# Layout pictures by class and by layer
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

table, level, folder = sys.argv[1], sys.argv[2], sys.argv[3]
long_side = 1200
size_limit = 350 * 1024

metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
metal_colours = {"M1": 0x808080, "M2": 0x2f6fdf, "M3": 0x2ca02c, "M4": 0xff8c00,
                 "M5": 0xd62728, "M6": 0x9467bd, "M7": 0x00a0b0}
classes = ["physical", "logic", "register", "regfile logic", "regfile register", "repair", "hold", "clock"]
class_colours = {"physical": 0xeeeeee, "logic": 0x4a7fd4, "register": 0x1e9040,
                 "regfile logic": 0xc3a6e0, "regfile register": 0x6a3d9a,
                 "repair": 0xff8c00, "hold": 0xe0209a, "clock": 0x202020}
class_names = {"physical": "tap, fill, decap", "logic": "logic", "register": "registers",
               "regfile logic": "register file logic", "regfile register": "register file flops",
               "repair": "repair buffers", "hold": "hold buffers", "clock": "clock tree"}
macro_colours = {"cfr_tile": (0xf6d5c8, 0xb04a28), "fakeram_256x64": (0xb9dba0, 0x3f7f25),
                 "fakeram7_64x256": (0x9fd3dc, 0x22707e)}
macro_names = {"cfr_tile": "cfr_tile", "fakeram_256x64": "matrix store SRAM",
               "fakeram7_64x256": "delay line SRAM"}

# read the shapes
layout = db.Layout()
cell = layout.create_cell(level)
layers = {}
die = None
macros = []
counts = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(table) as shapes:
    for line in shapes:
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "units":
            layout.dbu = 1.0 / int(fields[1])
            continue
        box = db.Box(*(int(value) for value in fields[-4:]))
        if kind == "die":
            die = box
            continue
        if kind == "macro":
            macros.append((fields[1], fields[2], box))
            key = "macro " + fields[1]
        # The tile's register file gets colours of its own.
        elif kind == "cell" and fields[2] == "u_regfile" and fields[1] in ("logic", "register"):
            key = "cell regfile " + fields[1]
        elif kind == "cell":
            key = "cell " + fields[1]
        else:
            key = kind + " " + fields[1]
        cell.shapes(layer_of(key)).insert(box)
        counts[key] = counts.get(key, 0) + 1
print(f"picture: {level} " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))

# lay out a legend column to the right of the die
height = die.height()
margin = int(height * 0.02)
swatch = int(height * 0.02)
text_height = height * 0.014 * layout.dbu
legend_x = die.right + 2 * margin
generator = db.TextGenerator.default_generator()


def write(text, key, x, y, size, centre=False):
    region = generator.text(text, layout.dbu, size / generator.dheight())
    bounds = region.bbox()
    if centre:
        region.move(x - bounds.center().x, y - bounds.center().y)
    else:
        region.move(x - bounds.left, y - bounds.center().y)
    cell.shapes(layer_of(key)).insert(region)
    return region.bbox().right


def legend(entries, text_key):
    y = die.top - swatch
    right = legend_x
    for key, label in entries:
        cell.shapes(layer_of(key)).insert(db.Box(legend_x, y - swatch // 2, legend_x + swatch, y + swatch // 2))
        right = max(right, write(label, text_key, legend_x + swatch + margin // 2, y, text_height))
        y -= int(swatch * 1.8)
    return right


def node(key, fill, frame=None, dither=0, width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_of(key))
    properties.source = f"{info.layer}/{info.datatype}"
    properties.name = key
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    return properties


def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(channel * share + 0xff * (1 - share)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


def expand(codes):
    return numpy.stack([(codes >> 8) & 15, (codes >> 4) & 15, codes & 15], axis=-1)


def encode(argb, nodes, limit):
    height, width = argb.shape

    # Round to 4 bits a channel. Keep the layer colours, then the commonest
    # blends up to the limit, and map every other colour to its nearest.
    codes = (((argb >> 20) & 15) << 8) | (((argb >> 12) & 15) << 4) | ((argb >> 4) & 15)
    unique, inverse, counts = numpy.unique(codes.ravel(), return_inverse=True, return_counts=True)
    colours = [0xffffff, 0x000000]
    for properties in nodes:
        if not cell.shapes(layers[properties.name]).is_empty():
            colours += [properties.fill_color & 0xffffff, properties.frame_color & 0xffffff]
    seeds = list(dict.fromkeys(((colour >> 20) & 15) << 8 | ((colour >> 12) & 15) << 4 | ((colour >> 4) & 15)
                               for colour in colours))
    common = [code for code in unique[numpy.argsort(counts)[::-1]] if code not in seeds]
    kept = numpy.array(seeds + common[:max(0, limit - len(seeds))])
    distance = ((expand(unique)[:, None, :] - expand(kept)[None, :, :]) ** 2).sum(axis=-1)
    indices = distance.argmin(axis=1)[inverse.ravel()].reshape(height, width).astype(numpy.uint8)

    # pack two pixels a byte for 16 colours or fewer
    depth = 8
    if len(kept) <= 16:
        depth = 4
        if width % 2:
            indices = numpy.hstack([indices, numpy.zeros((height, 1), numpy.uint8)])
        indices = (indices[:, 0::2] << 4) | indices[:, 1::2]
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), indices]).tobytes()
    palette = (expand(kept) * 17).astype(numpy.uint8).tobytes()
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, depth, 3, 0, 0, 0))
            + chunk(b"PLTE", palette) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")), len(kept)


def render(png, nodes, right):
    view.clear_layers()
    for properties in nodes:
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.Box(die.left - margin, die.bottom - margin, right + margin, die.top + margin)
    scale = long_side / max(frame.width(), frame.height())
    width, height = round(frame.width() * scale), round(frame.height() * scale)

    # Draw at three times the resolution and average, so that wires and cells
    # narrower than a pixel blend with what lies beneath them.
    pixels = view.get_pixels_with_options(width, height, 1, 3, 1, frame.to_dtype(layout.dbu))
    argb = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, width)

    # Halve the palette until the picture fits, because the pictures are
    # committed and a dense route in full colour takes over 1 MB.
    for limit in (256, 128, 64, 32, 16):
        data, colours = encode(argb, nodes, limit)
        if len(data) <= size_limit:
            break
    with open(png, "wb") as picture:
        picture.write(data)
    print(f"picture: wrote {png} ({width} x {height}, {colours} colours, {len(data) // 1024} KB)")
    if len(data) > size_limit:
        sys.exit(f"picture: {png} is over {size_limit // 1024} KB")


# The view owns the layout from here on, so one view draws both pictures.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)

# label the tiles at the top
for master, name, box in macros:
    found = re.match(r"gen_tile\[(\d+)\]", name)
    if found:
        write("T" + found.group(1), "labels", box.center().x, box.center().y, box.height() * 0.12 * layout.dbu, centre=True)
cell.shapes(layer_of("die")).insert(db.Box(die))

# instances by class, the signal wiring faint beneath the cells
masters = [master for master in macro_colours if f"macro {master}" in layers]
entries = [(f"macro {master}", macro_names[master]) for master in masters]
entries += [(f"cell {name}", class_names[name]) for name in reversed(classes) if f"cell {name}" in layers]
right = legend(entries + [("wire legend", "signal wiring")], "instance text")
# The tiles lie under the wiring so that the buses over them show, and the
# SRAMs over it. Later layers are drawn on top.
nodes = [node("die", 0x000000, dither=1, width=3)]
nodes += [node(f"macro {master}", *macro_colours[master], width=3) for master in masters if master == "cfr_tile"]
nodes += [node(f"wire {metal}", 0xc0b2ac) for metal in metals if f"wire {metal}" in layers]
nodes.append(node("wire legend", 0xc0b2ac))
# Clock and hold cells get a frame of one output pixel, or they fade into
# the fill at the top's scale.
nodes += [node(f"cell {name}", class_colours[name], width=3 if name in ("clock", "hold") else 1)
          for name in classes if f"cell {name}" in layers]
nodes += [node(f"macro {master}", *macro_colours[master], width=3) for master in masters if master != "cfr_tile"]
nodes.append(node("labels", 0x603020))
nodes.append(node("instance text", 0x000000))
render(f"{folder}/{level}_instances.png", nodes, right)

# routing by layer, power faint beneath the signal wires
for master, name, box in macros:
    cell.shapes(layer_of("macro frame")).insert(box)
signal = [metal for metal in metals if f"wire {metal}" in layers]
power = [metal for metal in metals if f"power {metal}" in layers]
right = legend([(f"legend {metal}", metal) for metal in signal] + [("legend power", "power, light tint")], "routing text")
nodes = [node("die", 0x000000, dither=1, width=3)]
nodes += [node(f"power {metal}", tint(metal_colours[metal], 0.2)) for metal in power]
nodes += [node(f"wire {metal}", metal_colours[metal]) for metal in signal]
nodes += [node(f"legend {metal}", metal_colours[metal]) for metal in signal]
nodes.append(node("legend power", tint(0x000000, 0.2), 0x909090))
nodes.append(node("macro frame", 0x303030, dither=1, width=3))
nodes.append(node("routing text", 0x000000))
render(f"{folder}/{level}_routing.png", nodes, right)
