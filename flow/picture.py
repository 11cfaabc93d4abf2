"""Layout picture of a DEF, for the README and the run records: named cells (flops) coloured by unit.

    klayout -zz -r flow/picture.py -rd layout=FILE.def -rd out=PNG [-rd width=1000]
"""

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(globals().get("width", "1000"))

# Units by instance name, first match wins. Synthesis names only the flops after their
# registers, so the gates stay grey.
UNITS = [
    ("u_stream_in", 0xE41A1C),
    ("u_unpack", 0xFF7F00),
    ("u_gather", 0x984EA3),
    ("u_xstore", 0x999999),
    ("u_lane", 0x377EB8),
    ("u_y", 0x4DAF4A),
    ("u_stream_out", 0xA65628),
    ("u_counters", 0xF781BF),
    ("u_regs", 0xFFD92F),
]
OTHER = 0xDDDDDD

# Placed design
lef_dir = os.path.join(platform, "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                                   if name.startswith("asap7") or name == "fakeram7_256x32.lef"]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1
placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()

# Picture layout
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
layers = {}
for index, (prefix, colour) in enumerate(UNITS + [("", OTHER), ("macro", 0x303030), ("die", 0xFFFFFF)]):
    layers[prefix] = (picture.layer(index + 1, 0), colour)
canvas.shapes(layers["die"][0]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.property(1) or ""
    cell = placed.cell(instance.cell_index)
    if "TAPCELL" in cell.name or "FILL" in cell.name or "DECAP" in cell.name:
        continue
    box = instance.bbox()
    if cell.name.startswith("fakeram"):
        unit = "macro"
    else:
        unit = next((prefix for prefix, _ in UNITS if name.startswith(prefix)), "")
    canvas.shapes(layers[unit][0]).insert(box)

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for prefix, (layer, colour) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if prefix != "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
die = top.bbox()
height = int(width * die.height() / die.width())
view.zoom_box(die.to_dtype(picture.dbu))
view.save_image(out, width, height)
print(f"picture: {out}")
