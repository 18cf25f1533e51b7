# ----------------------------------------------------------------------------
# overview_picture.py  Macros, keep-out, pins and cell density picture
# ----------------------------------------------------------------------------

import os
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.tl as tl


def fail(message):
    print(f"overview_picture.py: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: overview_picture.py DEF PNG LEF...")
def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]
for path in [def_file] + lef_files:
    if not os.path.isfile(path):
        fail(f"missing input file {path}")

# ============================================================================
# Cell classes from the LEFs
# ============================================================================

macro_class = {}
for lef_file in lef_files:
    name = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                macro_class[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None

# Taps, fill and decaps (CORE WELLTAP, CORE SPACER) carry no logic
standard_classes = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}

# ============================================================================
# Placement from the DEF
# ============================================================================

# The routing is not read, so the reader would warn once for every layer
tl.Logger.set_verbosity(-1)
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "instance"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_pins = True
config.pins_suffix = ".PIN"
placed = db.Layout()
try:
    placed.read(def_file, options)
except RuntimeError as error:
    fail(f"cannot read {def_file}: {error}")
top = placed.top_cell()
if top is None:
    fail(f"no design in {def_file}")

die = None
keepout = db.Region()
pins = {}
for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name == "OUTLINE" and not top.shapes(index).is_empty():
        die = db.Region(top.shapes(index)).bbox()
    elif name == "PLACEMENT_BLK":
        keepout.insert(top.shapes(index))
    elif name.endswith(".PIN"):
        pins[name[:-4]] = [shape.bbox() for shape in top.shapes(index).each()]
if die is None:
    fail(f"no DIEAREA in {def_file}")
keepout.merge()

components = 0
cells = db.Region()
cell_count = 0
macros = []
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(config.via_cellname_prefix):
        continue
    if master not in macro_class:
        fail(f"component master {master} is in none of the LEFs")
    components += 1
    if macro_class[master] == "BLOCK":
        macros.append((instance.property("instance") or "", instance.bbox()))
    elif macro_class[master] in standard_classes:
        cells.insert(instance.bbox())
        cell_count += 1
if components == 0:
    fail(f"no components in {def_file}")
if cell_count == 0:
    fail(f"no standard cells in {def_file}")

# ============================================================================
# Canvas
# ============================================================================

# Canvas rows count upwards like the DEF and are flipped for the PNG.
# Shapes are rasterized from units of 1/64 pixel, so edges are antialiased.
units = 64
scale = 3.0
margin_side = 36
margin_top = 44
margin_bottom = 104
die_width = round(die.width() * placed.dbu * scale)
die_height = round(die.height() * placed.dbu * scale)
image_width = die_width + 2 * margin_side
image_height = die_height + margin_top + margin_bottom
to_image = db.ICplxTrans(units * scale * placed.dbu, 0, False,
                         units * margin_side - units * scale * placed.dbu * die.left,
                         units * margin_bottom - units * scale * placed.dbu * die.bottom)
canvas = numpy.ones((image_height, image_width, 3))
ink = 0x202020


def rgb(value):
    return numpy.array([(value >> 16) & 255, (value >> 8) & 255, value & 255]) / 255.0


def paint(region, colour):
    if region.is_empty():
        return
    bounds = region.bbox()
    left, bottom = max(bounds.left // units, 0), max(bounds.bottom // units, 0)
    right, upper = min(-(-bounds.right // units), image_width), min(-(-bounds.top // units), image_height)
    coverage = numpy.array(region.rasterize(db.Point(left * units, bottom * units), db.Vector(units, units),
                                            right - left, upper - bottom)) / (units * units)
    alpha = numpy.clip(coverage, 0.0, 1.0)[:, :, None]
    window = canvas[bottom:upper, left:right]
    window[:] = window * (1.0 - alpha) + rgb(colour) * alpha


def box(left, bottom, right, upper):
    return db.Region(db.Box(round(left * units), round(bottom * units), round(right * units), round(upper * units)))


def frame(region, width):
    return region - region.sized(-round(width * units))


# Text in the built-in font of KLayout, whose capitals are 700 font units
# high, thickened by weight times the height to stay legible when scaled down
def label(text, height, x, y, angle=0, anchor="centre", weight=0.05):
    glyphs = db.TextGenerator.default_generator().text(text, 0.001, 1.0).sized(round(weight * 700))
    shape = glyphs.transformed(db.ICplxTrans(height * units / 700.0, angle, False, 0, 0))
    bounds = shape.bbox()
    start = bounds.left if anchor == "left" else bounds.center().x
    return shape.moved(round(x * units) - start, round(y * units) - bounds.center().y)


die_image = db.Region(die).transformed(to_image)
die_box = die_image.bbox()
die_left, die_bottom = die_box.left // units, die_box.bottom // units
die_right, die_top = die_box.right // units, die_box.top // units

# ============================================================================
# Cell density
# ============================================================================

# Density is cell area over bin area, a bin cut by the die edge counting
# its part inside the die only
bin_size = 4.0
bin_dbu = round(bin_size / placed.dbu)
columns = -(-die.width() // bin_dbu)
rows = -(-die.height() // bin_dbu)
origin = db.Point(die.left, die.bottom)
cell_area = numpy.array(cells.rasterize(origin, db.Vector(bin_dbu, bin_dbu), columns, rows))
bin_area = numpy.array(db.Region(die).rasterize(origin, db.Vector(bin_dbu, bin_dbu), columns, rows))
density = cell_area / bin_area

heat_stops = numpy.array([rgb(stop) for stop in (0xffffff, 0xfff3c4, 0xfdd58a, 0xfca55d, 0xf26b43, 0xd7301f, 0x99000d)])


def heat(value):
    position = numpy.clip(value, 0.0, 1.0) * (len(heat_stops) - 1)
    lower = numpy.minimum(numpy.floor(position).astype(int), len(heat_stops) - 2)
    fraction = (position - lower)[..., None]
    return heat_stops[lower] * (1.0 - fraction) + heat_stops[lower + 1] * fraction


bin_column = numpy.minimum(((numpy.arange(die_left, die_right) + 0.5 - margin_side) / scale / bin_size).astype(int),
                           columns - 1)
bin_row = numpy.minimum(((numpy.arange(die_bottom, die_top) + 0.5 - margin_bottom) / scale / bin_size).astype(int),
                        rows - 1)
canvas[die_bottom:die_top, die_left:die_right] = heat(density[bin_row[:, None], bin_column[None, :]])

# ============================================================================
# Keep-out and macros
# ============================================================================

keepout_image = keepout.transformed(to_image)
stripes = db.Region()
for offset in range(-die_box.height(), die_box.width(), 8 * units):
    x = die_box.left + offset
    stripes.insert(db.Polygon([db.Point(x, die_box.bottom), db.Point(x + 2 * units, die_box.bottom),
                               db.Point(x + 2 * units + die_box.height(), die_box.top),
                               db.Point(x + die_box.height(), die_box.top)]))
paint(keepout_image, 0xe8e8e8)
paint(keepout_image & stripes, 0x8a8a8a)
paint(frame(keepout_image, 1.5), ink)
for part in keepout_image.each_merged():
    centre = part.bbox().center()
    paint(label("keep", 17, centre.x / units, centre.y / units + 12), 0x000000)
    paint(label("out", 17, centre.x / units, centre.y / units - 12), 0x000000)

stores = {"u_context_store": ("CTX", 0x4e79a7), "u_bip_store": ("BIP", 0x2f9e98),
          "u_aps_inserter": ("APS", 0x59a14f), "u_gcc_framer": ("GCC", 0xa05d96),
          "u_msg_port": ("MSG", 0x9c755f)}
for name, placement in macros:
    tag, colour = stores.get(name.split(".")[0], ("", 0x909090))
    shape = db.Region(placement).transformed(to_image)
    paint(shape, colour)
    paint(frame(shape, 1.5), ink)
    centre = shape.bbox().center()
    text = label(tag, 18, centre.x / units, centre.y / units)
    if text.bbox().width() > shape.bbox().width() - 4 * units:
        text = label(tag, 18, centre.x / units, centre.y / units, 90)
    paint(text, 0xffffff)
paint(frame(die_image, 1.5), ink)

# ============================================================================
# Pins
# ============================================================================

# Power straps stop short of the die edge, so only signal pins touch it.
# Each pin is widened along the edge to 1.5 pixels to keep sparse ones visible,
# and M6 pins are drawn outside the M4 ones.
pin_colours = {"M4": 0x1f5fbf, "M6": 0xe07b00}
pin_depth = 6
pin_gap = 2
narrowest = round(1.5 / scale / placed.dbu)
sides = {}
for layer, shapes in sorted(pins.items()):
    inner = pin_gap + (0 if layer == "M4" else pin_depth + 1)
    outer = inner + pin_depth
    ticks = db.Region()
    for pin in shapes:
        if pin.left <= die.left or pin.right >= die.right:
            pin = pin.enlarged(0, max(0, (narrowest - pin.height()) // 2))
        else:
            pin = pin.enlarged(max(0, (narrowest - pin.width()) // 2), 0)
        span = pin.transformed(to_image)
        if pin.left <= die.left:
            side, tick = "west", box(die_left - outer, span.bottom / units, die_left - inner, span.top / units)
        elif pin.right >= die.right:
            side, tick = "east", box(die_right + inner, span.bottom / units, die_right + outer, span.top / units)
        elif pin.top >= die.top:
            side, tick = "north", box(span.left / units, die_top + inner, span.right / units, die_top + outer)
        elif pin.bottom <= die.bottom:
            side, tick = "south", box(span.left / units, die_bottom - outer, span.right / units, die_bottom - inner)
        else:
            continue
        ticks += tick
        sides[side] = sides.get(side, span) + span
    paint(ticks.merged(), pin_colours.get(layer, 0x606060))

side_names = {"west": "flit in", "east": "flit out", "north": "cfg, msg, clocks, scan", "south": "other pins"}
text_height = 18
reach = pin_gap + 2 * pin_depth + 4 + text_height / 2
for side, span in sides.items():
    centre = span.center()
    if side == "west":
        text = label(side_names[side], text_height, die_left - reach, centre.y / units, 90)
    elif side == "east":
        text = label(side_names[side], text_height, die_right + reach, centre.y / units, 90)
    elif side == "north":
        text = label(side_names[side], text_height, centre.x / units, die_top + reach)
    else:
        text = label(side_names[side], text_height, centre.x / units, die_bottom - reach)
    paint(text, ink)

# ============================================================================
# Legend
# ============================================================================

legend_y = die_bottom - 26
title = label("cell density", text_height, margin_side, legend_y, anchor="left")
paint(title, ink)
bar_left, bar_right, bar_height = title.bbox().right // units + 14, image_width - margin_side - 24, 16
bar_bottom = round(legend_y - bar_height / 2)
ramp = heat(numpy.linspace(0.0, 1.0, bar_right - bar_left))
canvas[bar_bottom:bar_bottom + bar_height, bar_left:bar_right] = ramp[None]
paint(frame(box(bar_left, bar_bottom, bar_right, bar_bottom + bar_height), 1), ink)
for fraction, text in ((0.0, "0"), (0.5, "50"), (1.0, "100%")):
    paint(label(text, 15, bar_left + fraction * (bar_right - bar_left), bar_bottom - 16), ink)

key_y = legend_y - 54
key_x = margin_side
for layer, colour in pin_colours.items():
    paint(box(key_x, key_y - 8, key_x + 22, key_y + 8), colour)
    paint(label(f"{layer} pins", text_height, key_x + 30, key_y, anchor="left"), ink)
    key_x += 170

# ============================================================================
# PNG
# ============================================================================

pixels = (numpy.flipud(canvas) * 255.0 + 0.5).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

print(f"overview_picture.py: {len(macros)} macros, {cell_count} standard cells, "
      f"cell density at most {density.max() * 100:.0f}% in {bin_size:g} um bins, "
      f"{sum(len(shapes) for shapes in pins.values())} pin shapes, {image_width} x {image_height} px, {png_file}")
