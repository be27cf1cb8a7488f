# ----------------------------------------------------------------------------
# layout_picture.py
# PNG of the routed layout from its GDS
# ----------------------------------------------------------------------------

# Usage: klayout -zz -rd gds_file=GDS -rd lyp_file=LYP -rd png_file=PNG -r scripts/layout_picture.py

import sys

import klayout.db as db
import klayout.lay as lay

width_px = 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()

# Fill and the lower metals hide the structure, so only M4 to M7, the
# macros' outline layer and the die boundary are shown.
shown = {"M4", "M5", "M6", "M7", "BOUNDARY", "DIEAREA"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.name.split(" ")[0] if properties.name else ""
    properties.visible = any(name.upper().startswith(prefix) for prefix in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.box()
height_px = int(width_px * box.height() / box.width())
view.save_image(png_file, width_px, height_px)
print(f"layout_picture: wrote {png_file} ({width_px} x {height_px})")
sys.exit(0)
