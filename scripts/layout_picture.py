# ----------------------------------------------------------------------------
# layout_picture.py
# PNG of the routed layout from its GDS
# ----------------------------------------------------------------------------

# Usage: klayout -zz -rd gds_file=GDS -rd lyp_file=LYP -rd png_file=PNG -r scripts/layout_picture.py

import sys

import klayout.db as db
import klayout.lay as lay

width_px = 900

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()

# Fill and the lower metals hide the structure, so only the drawing of M4 to
# M7 is shown. Layer names read "19 / 0 M1 drawing".
colours = {"M4": 0x3060ff, "M5": 0xff3030, "M6": 0x30c030, "M7": 0xffb000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    name, purpose = (words[3].upper(), words[4].lower()) if len(words) >= 5 else ("", "")
    properties.visible = name in colours and purpose == "drawing"
    if properties.visible:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(png_file, width_px, height_px)
print(f"layout_picture: wrote {png_file} ({width_px} x {height_px})")
sys.exit(0)
