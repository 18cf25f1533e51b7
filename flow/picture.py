# ----------------------------------------------------------------------------
# picture.py  Placement picture from the placed DEF, by KLayout
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_pins = True
config.pins_suffix = ".PIN"
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Summary layout: one layer for each kind of object
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placement")
kinds = {name: picture.layer(number, 0, name)
         for number, name in enumerate(["die", "cells", "taps", "macros", "keepout", "M4 pins", "M6 pins"])}
canvas.shapes(kinds["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("via"):
        continue
    if name.startswith("fake"):
        kind = "macros"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(kinds[kind]).insert(instance.bbox())
for index in placed.layer_indexes():
    info = placed.get_info(index)
    target = {"PLACEMENT_BLK": "keepout", "M4.PIN": "M4 pins", "M6.PIN": "M6 pins"}.get(info.name)
    if target:
        for shape in top.shapes(index).each():
            canvas.shapes(kinds[target]).insert(shape.bbox().enlarged(400, 0))

# Drawing order and colours: layer, fill, frame, dither pattern
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [("die", 0xffffff, 0x000000, 1), ("cells", 0x3060c0, 0x3060c0, 0), ("taps", 0x909090, 0x909090, 0),
          ("macros", 0xc0c0c0, 0x404040, 0), ("keepout", 0xe04040, 0xe04040, 5),
          ("M4 pins", 0x20a020, 0x20a020, 0), ("M6 pins", 0xd08000, 0xd08000, 0)]
for name, fill, frame, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(kinds[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 1200)
