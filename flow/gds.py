"""GDS of the routed block: the DEF's wiring with the kit's cell layouts merged in."""

import os
import sys

import pya

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = os.environ.get("TOP", "loden_spmv")
flavours = ("L", "R", "SL")

# Layer map from the platform's technology, LEFs named by absolute path so that the DEF
# can be read from any folder without losing its vias
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform_dir, "lef", "fakeram7_256x32.lef")])
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top_index = layout.cell(top).cell_index()

# Cell layouts from the kit replace the LEF views, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Only the design's tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM has no layout in the kit and stays a black box; any other empty cell is an error.
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram7")]
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# No library or structure dates, so that a rebuild of the same database gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(os.path.join(flow_dir, "6_final.gds"), save_options)
print(f"gds: {len(list(result.each_cell()))} cells written to {flow_dir}/6_final.gds")
