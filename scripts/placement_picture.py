# ----------------------------------------------------------------------------
# placement_picture.py
# Placed cells coloured by block, as a PNG
# ----------------------------------------------------------------------------

# Run in KLayout: klayout -zz -rd def_file=IN.def -rd png_file=OUT.png [-rd width_px=N] [-rd start_def=START.def]
#                 -r scripts/placement_picture.py
# With start_def, cells that the start lacks (an ECO's) are marked in yellow.

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# Block of an instance by its name, with its colour
GROUPS = [
    ("macros",            None,                                              0x404040),
    ("lane 0",            ("u_lane0/", "u_lane0."),                          0x1f77b4),
    ("lane 1",            ("u_lane1/", "u_lane1."),                          0x2ca02c),
    ("lane 2",            ("u_lane2/", "u_lane2."),                          0xd62728),
    ("ingress and hash",  ("u_ingress/", "u_ingress.", "u_hash/", "u_hash."), 0xff7f0e),
    ("register block",    ("u_core_regs/", "u_apb_slave/", "u_apb_reset_sync", "u_core_reset_sync"), 0x9467bd),
    ("verdict",           ("u_verdict",),                                    0xe377c2),
    ("taps and fill",     ("TAP_", "PHY_", "FILLER", "DECAP"),               0xe4e4e4),
    ("buffers and glue",  ("",),                                             0x8c564b),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
config.read_lef_with_def = False
config.instance_property_name = 1
config.macro_resolution_mode = 1

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(GROUPS)}
outline = picture.layer(100, 0)
keepout = picture.layer(101, 0)
pins = picture.layer(102, 0)
marked = picture.layer(103, 0)


def component_names(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


start_names = component_names(start_def) if "start_def" in globals() else None
halo = int(round(0.6 / picture.dbu))
marked_count = 0


def group_of(instance_name, cell):
    if cell.name.startswith("fakeregfile"):
        return "macros"
    for name, prefixes, _ in GROUPS[1:]:
        if any(instance_name.startswith(prefix) for prefix in prefixes):
            return name
    return GROUPS[-1][0]


for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    if cell.name.startswith("VIA"):
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    canvas.shapes(layers[group_of(name, cell)]).insert(instance.bbox())
    if start_names is not None and name not in start_names and not name.startswith(("FILLER", "TAP_", "PHY_")):
        canvas.shapes(marked).insert(instance.bbox().enlarged(halo, halo))
        marked_count += 1

# The die is the L. DIEAREA lists its corners, in DEF units.
with open(def_file) as handle:
    text = handle.read(200000)
units = float(text.split("UNITS DISTANCE MICRONS")[1].split(";")[0])
corners = text.split("DIEAREA")[1].split(";")[0].replace("(", " ").replace(")", " ").split()
points = [pya.Point(int(round(float(x) / units / picture.dbu)), int(round(float(y) / units / picture.dbu)))
          for x, y in zip(corners[0::2], corners[1::2])]
if len(points) == 2:
    canvas.shapes(outline).insert(pya.Box(points[0], points[1]))
else:
    canvas.shapes(outline).insert(pya.Polygon(points))
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    text = info.name or ""
    if text == "PLACEMENT_BLK":
        canvas.shapes(keepout).insert(top.shapes(layer_index))
    if text in ("M4.PIN", "M5.PIN"):
        canvas.shapes(pins).insert(top.shapes(layer_index))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()


def add_layer(layer, colour, frame, dither, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for name, _, colour in GROUPS:
    add_layer(layers[name], colour, colour, 0)
# With the die drawn as the L, the notch's keep-out would only redraw its edges
if len(points) == 2:
    add_layer(keepout, 0xffffff, 0x000000, 5, 2)
add_layer(pins, 0x000000, 0x000000, 0, 2)
add_layer(marked, 0xffd700, 0x000000, 0, 1)
add_layer(outline, 0xffffff, 0x000000, 1, 2)
view.zoom_fit()
width_px = int(globals().get("width_px", 1600))
box = canvas.dbbox()
view.save_image(png_file, width_px, int(width_px * box.height() / box.width()))
print("placement picture: " + png_file)
if start_names is not None:
    print("cells marked as added since the start: %d" % marked_count)
