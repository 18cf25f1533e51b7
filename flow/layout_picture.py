# ----------------------------------------------------------------------------
# layout_picture.py  Routed layout picture from the final GDS, by KLayout
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)

# Routing layers M4 to M7 only, each in a colour of its own, so that the
# cells and the dense M2 and M3 do not hide the long wires and the straps
shown = {40: 0x3060c0, 50: 0x30a050, 60: 0xe08020, 70: 0xc02030}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    if node.visible:
        node.fill_color = shown[node.source_layer]
        node.frame_color = shown[node.source_layer]
        node.dither_pattern = 1
    iterator.next()
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 1200)
