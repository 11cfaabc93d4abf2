"""Pin placement from the data flow: stream in on the west, results east, AHB south,
clock, reset and scan north."""

import fnmatch
import re

# Track grids of the pin layers (offset, pitch in um)
HORIZONTAL = ("M4", 0.012, 0.048)
VERTICAL = ("M5", 0.012, 0.048)
PIN_LENGTH = 0.3
PIN_WIDTH = 0.024

# Keep the end pins clear of the die corners
EDGE_CLEARANCE = 3.0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class PinSet:
    """The block's pins by name; each is handed out once."""

    def __init__(self, block):
        self.left = sorted((bterm.getName() for bterm in block.getBTerms()
                            if bterm.getSigType() not in ("POWER", "GROUND")), key=natural_key)

    def take(self, *patterns):
        taken = []
        for pattern in patterns:
            found = [name for name in self.left if fnmatch.fnmatchcase(name, pattern)]
            if not found:
                raise RuntimeError(f"no pin matches {pattern}")
            taken += found
            self.left = [name for name in self.left if name not in found]
        return taken


def spread(names, low, high, offset, pitch):
    """Positions on the track grid, evenly spread between low and high."""
    step = (high - low) / len(names)
    positions = []
    for index in range(len(names)):
        wanted = low + (index + 0.5) * step
        track = round((wanted - offset) / pitch)
        positions.append(offset + track * pitch)
    if len(set(positions)) != len(positions):
        raise RuntimeError(f"{len(names)} pins do not fit between {low:.2f} and {high:.2f} um")
    return positions


def place_edge(design, names, edge, low, high, die):
    layer, offset, pitch = HORIZONTAL if edge in ("west", "east") else VERTICAL
    for name, position in zip(names, spread(names, low, high, offset, pitch)):
        if edge == "west":
            location, size = (die[0], position), (PIN_LENGTH, PIN_WIDTH)
        elif edge == "east":
            location, size = (die[2], position), (PIN_LENGTH, PIN_WIDTH)
        elif edge == "south":
            location, size = (position, die[1]), (PIN_WIDTH, PIN_LENGTH)
        else:
            location, size = (position, die[3]), (PIN_WIDTH, PIN_LENGTH)
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} "
                             f"{location[1]:.3f}}} -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary "
                             f"-placed_status")


def place_pins(design, block, die, srams):
    pins = PinSet(block)
    die_lx, die_ly, die_ux, die_uy = die
    sram_west = min(box[0] for _, _, box in srams)
    sram_east = max(box[2] for _, _, box in srams)

    # Matrix stream, west
    # Handshake and beat type sit mid-edge, the nearest point to every capture flop.
    data = pins.take("s_axis_tdata*")
    west = data[:128] + pins.take("s_axis_tuser*", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready") + data[128:]
    place_edge(design, west, "west", die_ly + EDGE_CLEARANCE, die_uy - EDGE_CLEARANCE, die)

    # Result stream, east
    data = pins.take("m_axis_tdata*")
    east = data[:32] + pins.take("m_axis_tlast", "m_axis_tvalid", "m_axis_tready") + data[32:]
    place_edge(design, east, "east", die_ly + EDGE_CLEARANCE, die_uy - EDGE_CLEARANCE, die)

    # AHB-Lite, south, beside the west band where the register block sits
    # The pins stay off the SRAMs, whose obstructions reach M4.
    inputs = pins.take("hresetn", "hsel", "htrans*", "hwrite", "hsize*", "hready", "haddr*", "hwdata*")
    outputs = pins.take("hrdata*", "hreadyout", "hresp")
    south = inputs + pins.take("hclk") + outputs
    place_edge(design, south, "south", die_lx + EDGE_CLEARANCE, sram_west - EDGE_CLEARANCE, die)

    # Clock, reset and scan enable, north, at the middle of the core
    middle = (die_lx + die_ux) / 2
    place_edge(design, pins.take("rst_n", "clk", "scan_en"), "north", middle - 1, middle + 1, die)

    # Scan chains enter over the west band and leave over the east band
    place_edge(design, pins.take("scan_in*"), "north", die_lx + EDGE_CLEARANCE, sram_west - EDGE_CLEARANCE, die)
    place_edge(design, pins.take("scan_out*"), "north", sram_east + EDGE_CLEARANCE, die_ux - EDGE_CLEARANCE, die)

    if pins.left:
        raise RuntimeError(f"pins without a side: {' '.join(pins.left)}")
