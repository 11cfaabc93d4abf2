"""Layout picture of a DEF for the README and the run records, every standard cell coloured by unit.

    klayout -zz -r flow/picture.py -rd layout=FILE.def -rd units=UNITS.json -rd out=PNG [-rd width=1000]
"""

import json
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(globals().get("width", "1000"))

# Units in legend order, with the names that flow/units.py gives them
UNITS = [
    ("u_stream_in", "stream in", 0xE41A1C),
    ("u_unpack", "unpacker", 0xFF7F00),
    ("u_gather", "gather", 0x984EA3),
    ("u_xstore", "x store", 0x17BECF),
    ("u_lane", "lanes", 0x377EB8),
    ("u_y", "reduce, round", 0x4DAF4A),
    ("u_stream_out", "stream out", 0xA65628),
    ("u_counters", "counters", 0xF781BF),
    ("u_regs", "registers", 0xE5C100),
    ("top", "top level", 0x505050),
]
SRAM = 0x282828
DIE = 0xEEEEEE
INK = 0x000000
LABEL = 0xE0E0E0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

with open(units) as handle:
    unit_of = json.load(handle)

# Placed design, cells and pins only
lef_dir = os.path.join(platform, "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                                   if name.startswith("asap7") or name == "fakeram7_256x32.lef"]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.instance_property_name = 1
options.lefdef_config.pin_property_name = 2
placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()
dbu = placed.dbu
die = pya.Box(0, 0, 0, 0)
for layer in placed.layer_indexes():
    if placed.get_info(layer).name == "OUTLINE":
        die = top.bbox_per_layer(layer)
# KLayout ends a script with status 0 on sys.exit with a message, so failures raise instead.
if die.empty():
    raise RuntimeError(f"picture: {layout} has no die area")

# Picture layers, each drawn over the ones before it
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
styles = [("die", DIE)] + [(name, colour) for name, _, colour in UNITS]
styles += [("sram", SRAM), ("ink", INK), ("label", LABEL)]
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(styles)}


def um(value):
    return int(round(value / dbu))


def write(text, x, y, height, layer="ink", rotate=0, align="left"):
    """Text as polygons, placed by its left or centre and its baseline."""
    # The default font's capitals are 0.7 um tall at magnification 1.
    shape = pya.TextGenerator.default_generator().text(text, dbu, height / 0.7)
    box = shape.bbox()
    dx = -box.left if align == "left" else -box.center().x
    shape.transform(pya.Trans(dx, -box.bottom))
    canvas.shapes(layers[layer]).insert(shape.transformed(pya.ICplxTrans(1.0, rotate, False, um(x), um(y))))
    return box.width() * dbu


# Cells by unit
canvas.shapes(layers["die"]).insert(die)
missing = []
srams = []
for instance in top.each_inst():
    name = instance.property(1)
    master = placed.cell(instance.cell_index).name
    if name is None or master.startswith(PHYSICAL_ONLY):
        continue
    if master.startswith("fakeram"):
        canvas.shapes(layers["sram"]).insert(instance.bbox())
        srams.append((name, instance.bbox()))
    elif name in unit_of:
        canvas.shapes(layers[unit_of[name]]).insert(instance.bbox())
    else:
        missing.append(name)
if missing:
    raise RuntimeError(f"picture: {len(missing)} cells have no unit in {units}, for example {missing[0]}")

# SRAM banks, labelled along their long side
for name, box in srams:
    bank = name.split("[")[1].split("]")[0]
    centre = box.center()
    write(f"bank {bank}", centre.x * dbu + 1.0, centre.y * dbu, 2.2, "label", rotate=90, align="centre")

# Pins as ticks outside the die edge
tick = um(2.0)
for layer in placed.layer_indexes():
    if not placed.get_info(layer).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer).each():
        if shape.property(2) in ("VDD", "VSS"):
            continue
        pin = shape.bbox()
        if pin.left <= die.left:
            mark = pya.Box(die.left - tick, pin.bottom, die.left, pin.top)
        elif pin.right >= die.right:
            mark = pya.Box(die.right, pin.bottom, die.right + tick, pin.top)
        elif pin.bottom <= die.bottom:
            mark = pya.Box(pin.left, die.bottom - tick, pin.right, die.bottom)
        else:
            mark = pya.Box(pin.left, die.top, pin.right, die.top + tick)
        canvas.shapes(layers["ink"]).insert(mark.enlarged(um(0.1), um(0.1)))

# Edge labels
left, bottom, right, top_edge = (value * dbu for value in (die.left, die.bottom, die.right, die.top))
middle = (bottom + top_edge) / 2
text = 2.6
write("west: matrix stream in, 256-bit AXI4-Stream on clk", left - 3.0, middle, text, rotate=90, align="centre")
write("east: result stream out, 64-bit AXI4-Stream on clk", right + 3.0 + text, middle, text, rotate=90,
      align="centre")
write("north: clk, rst_n, scan_en and the 16 scan chains", (left + right) / 2, top_edge + 3.0, text,
      align="centre")
write("south: AHB-Lite on hclk, with hresetn", left, bottom - 3.0 - text, text)

# Legend in two rows
entries = [(name, label) for name, label, _ in UNITS] + [("sram", "SRAM")]
for row in range(2):
    x = left
    y = bottom - 3.0 - (row + 2) * (text + 2.0)
    for name, label in entries[row * 6:row * 6 + 6]:
        canvas.shapes(layers[name]).insert(pya.DBox(x, y, x + text, y + text).to_itype(dbu))
        x += text + 1.0 + write(label, x + text + 1.0, y, text) + 4.0

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, colour in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = canvas.bbox().enlarged(um(1.0), um(1.0)).to_dtype(dbu)
height = int(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
print(f"picture: {out}, {width} x {height}")
