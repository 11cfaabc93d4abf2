"""Floorplan stage: scan swap, outline, SRAM rows, taps and pins."""

import json
import math
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macros  # noqa: E402
import pins  # noqa: E402
import scan  # noqa: E402

TOP = os.environ["TOP"]
NETLIST = os.environ["NETLIST"]
OUT_DIR = os.environ["OUT_DIR"]

UTILIZATION = 0.54
ASPECT = 1.5
TAP_DISTANCE = 25

# Core edges fall on rows and on the M4 and M5 tracks, so that an SRAM flush with
# the north or south edge has its M4 pins on track.
CORE_STEP_Y = 2.16
CORE_STEP_X = 0.432
MARGIN = 2.16

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

# The floorplan needs no timing, so no Liberty is read and its absence is not reported.
tcl("source flow/setup.tcl")
tcl("suppress_message ORD 2011")
tcl("read_physical_views")
design.readVerilog(NETLIST)
design.link(TOP)
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Scan swap
swapped, kept = scan.swap_flops(db, block)
print(f"scan swap: {swapped} flops to SDFH, left as they were: {kept}")

# Outline
# Starting utilization counts the scan-mapped cells and the SRAMs over the core.
cell_area = 0.0
sram_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        sram_area += area
    else:
        cell_area += area
core_area = (cell_area + sram_area) / UTILIZATION

choices = []
for rounding in (math.floor, math.ceil):
    height = rounding(math.sqrt(core_area / ASPECT) / CORE_STEP_Y) * CORE_STEP_Y
    width = round(core_area / height / CORE_STEP_X) * CORE_STEP_X
    choices.append((abs(width / height - ASPECT), width, height))
_, core_width, core_height = min(choices)
die = (0, 0, core_width + 2 * MARGIN, core_height + 2 * MARGIN)
core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)
print(f"core {core_width:.3f} x {core_height:.3f} um, cells {cell_area:.1f} um2, SRAMs {sram_area:.1f} um2, "
      f"utilization {(cell_area + sram_area) / (core_width * core_height):.4f}")

tcl("initialize_floorplan -site asap7sc7p5t -die_area {%.3f %.3f %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}"
    % (*die, *core))
tcl("source $::platform_dir/openRoad/make_tracks.tcl")

# SRAM rows
placed = macros.place_srams(design, block, core)

# Taps
# Rows within the halo of an SRAM are cut, so that no cell abuts the macro.
tcl(f"tapcell -distance {TAP_DISTANCE} -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {macros.HALO} -halo_width_y {macros.HALO}")

# Pins
pins.place_pins(design, block, die, placed)

design.writeDb(os.path.join(OUT_DIR, "floorplan.odb"))
with open(os.path.join(OUT_DIR, "floorplan.json"), "w") as handle:
    json.dump({"core_um": [core_width, core_height], "cell_area_um2": cell_area, "sram_area_um2": sram_area,
               "scan_flops": swapped, "flops_left": kept}, handle, indent=2)
