"""SRAM placement: two rows of x store banks in the middle of the core."""

import re

import odb

SRAM_MASTER = "fakeram7_256x32"

# Facing pairs, centred at these fractions of the core width, with the pins of both
# macros in one channel between them
PAIR_CENTRES = (0.375, 0.625)
PIN_CHANNEL = 10.0

# Cells keep this far from an SRAM, so that its M4 pins can be reached from the side
# and the macro grid's vias have room.
HALO = 1.0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def place_srams(design, block, core):
    """Place the SRAMs flush with the north and south core edges; return their boxes in um."""
    dbu = block.getDbUnitsPerMicron()
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER),
                   key=lambda inst: natural_key(inst.getName()))
    if len(srams) != 8:
        raise RuntimeError(f"expected 8 instances of {SRAM_MASTER}, found {len(srams)}")
    width = srams[0].getMaster().getWidth() / dbu
    height = srams[0].getMaster().getHeight() / dbu
    core_lx, core_ly, core_ux, core_uy = core
    if core_uy - core_ly < 2 * height + 4 * HALO:
        raise RuntimeError(f"core height {core_uy - core_ly:.2f} um leaves no channel between the SRAM rows")

    # Slots from west to east, north row first. A mirrored (MY) macro has its pins on
    # its east edge, so it sits west of its partner.
    slots = []
    for row_y in (core_uy - height, core_ly):
        for fraction in PAIR_CENTRES:
            centre = core_lx + fraction * (core_ux - core_lx)
            slots.append((centre - PIN_CHANNEL / 2 - width, row_y, "MY"))
            slots.append((centre + PIN_CHANNEL / 2, row_y, "R0"))

    placed = []
    for inst, (x, y, orientation) in zip(srams, slots):
        design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                             f"-orientation {orientation}")
        inst.setPlacementStatus("LOCKED")
        box = inst.getBBox()
        placed.append((inst.getName(), orientation,
                       (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)))

        # Halo
        odb.dbBlockage_create(block,
                              max(box.xMin() - int(HALO * dbu), int(core_lx * dbu)),
                              max(box.yMin() - int(HALO * dbu), int(core_ly * dbu)),
                              min(box.xMax() + int(HALO * dbu), int(core_ux * dbu)),
                              min(box.yMax() + int(HALO * dbu), int(core_uy * dbu)))
    for name, orientation, box in placed:
        print(f"SRAM {name} {orientation} at {box[0]:.3f} {box[1]:.3f}")
    return placed
