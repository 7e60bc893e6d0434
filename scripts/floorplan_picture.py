#!/usr/bin/env python3
"""Floorplan picture of the top from its routed DEF: partitions, RAM macros,
the keep-out and the standard-cell density."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion_map  # noqa: E402

PARTITION = "orewa_port"
TSI_RAM = "fakeram7_256x256"
MAP_RAM = "fakeram7_128x64"
EXPECTED = {PARTITION: 4, TSI_RAM: 8, MAP_RAM: 2}
PHYSICAL_ONLY = ("FILLER", "TAPCELL")

WIDTH = 640
MARGIN = 8
BIN_PIXELS = 4
LEGEND_HEIGHT = 44

# Palette
WHITE, BLACK = 0, 1
FIRST_GREY = 2
GREY_LEVELS = 8
PARTITION_COLOUR = FIRST_GREY + GREY_LEVELS
TSI_COLOUR = PARTITION_COLOUR + 1
MAP_COLOUR = PARTITION_COLOUR + 2
KEEPOUT_COLOUR = PARTITION_COLOUR + 3
PALETTE = ([(255, 255, 255), (0, 0, 0)]
           + [(238 - 14 * level,) * 3 for level in range(GREY_LEVELS)]
           + [(110, 160, 225), (240, 160, 60), (80, 175, 90), (210, 40, 40)])

# Letters for the labels, next to the digits of the congestion map
LETTERS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
}
congestion_map.GLYPHS.update(LETTERS)


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
        if not sizes:
            fail(f"{path}: no MACRO with a SIZE")
    return sizes


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Die, placed components and placement blockages, in DEF units."""
    die = None
    units = None
    components = []
    unplaced = []
    blockages = []
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        fail(f"{path}: a DIEAREA that is not a rectangle")
                    die = tuple(numbers)
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += line
            if ";" not in line:
                continue
            if section == "COMPONENTS":
                match = COMPONENT.search(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                else:
                    unplaced.append(statement.split()[1:3])
            elif "PLACEMENT" in statement:
                match = RECT.search(statement)
                if match:
                    blockages.append(tuple(int(value) for value in match.groups()))
            statement = ""
    if die is None or units is None:
        fail(f"{path}: no DIEAREA or UNITS before the components")
    if not components:
        fail(f"{path}: no placed components")
    return die, units, components, unplaced, blockages


def box_of(component, sizes, units):
    name, master, x, y, orient = component
    if master not in sizes:
        fail(f"{name}: no LEF gives the size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def label_of(name, master):
    index = re.findall(r"(\d+)", name)
    number = index[0] if index else ""
    if master == PARTITION:
        return f"PORT {number}"
    if master == TSI_RAM:
        return ("I" if "ingress" in name else "E" if "egress" in name else "T") + number
    return "M" + number


def keepout_from_cells(die, boxes):
    """Side of the largest square at the north-east die corner that no
    component overlaps."""
    right, top = die[2], die[3]
    side = min(right - die[0], top - die[1])
    for xmin, ymin, xmax, ymax in boxes:
        side = min(side, max(right - xmax, top - ymax))
    return side


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files with the sizes of every placed master")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    die, units, components, unplaced, blockages = read_def(arguments.def_file)
    die = tuple(value / units for value in die)
    if unplaced:
        fail(f"{arguments.def_file}: {len(unplaced)} components without a placement, "
             f"for example {' '.join(unplaced[0])}")

    # Macros and cells
    blocks = []
    cells = []
    for component in components:
        box = box_of(component, sizes, units)
        if component[1] in EXPECTED:
            blocks.append((component[1], label_of(component[0], component[1]), box))
        elif not component[1].startswith(PHYSICAL_ONLY):
            cells.append(box)
    for master, count in EXPECTED.items():
        found = sum(kind == master for kind, label, box in blocks)
        if found != count:
            fail(f"{arguments.def_file}: {found} instances of {master}, expected {count}")

    # Keep-out at the north-east corner
    everything = cells + [box for kind, label, box in blocks]
    side = keepout_from_cells(die, everything)
    corner = [(xmin / units, ymin / units, xmax / units, ymax / units)
              for xmin, ymin, xmax, ymax in blockages
              if abs(xmax / units - die[2]) < 1e-3 and abs(ymax / units - die[3]) < 1e-3]
    if corner:
        keepout = corner[0]
        print(f"keep-out  placement blockage {keepout[2] - keepout[0]:.2f} x "
              f"{keepout[3] - keepout[1]:.2f} um, empty corner square {side:.2f} um")
        if side < min(keepout[2] - keepout[0], keepout[3] - keepout[1]) - 1e-3:
            fail(f"a component overlaps the keep-out: the empty corner square is only {side:.2f} um")
    else:
        if side < 1.0:
            fail("no placement blockage and no empty square at the north-east corner")
        keepout = (die[2] - side, die[3] - side, die[2], die[3])
        print(f"keep-out  no placement blockage, empty corner square {side:.2f} um")

    # Geometry of the picture
    scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
    map_height = math.ceil((die[3] - die[1]) * scale)
    canvas = congestion_map.Canvas(WIDTH, map_height + 2 * MARGIN + LEGEND_HEIGHT)

    def pixels(box):
        xmin, ymin, xmax, ymax = box
        return (MARGIN + round((xmin - die[0]) * scale), MARGIN + map_height - round((ymax - die[1]) * scale),
                MARGIN + round((xmax - die[0]) * scale), MARGIN + map_height - round((ymin - die[1]) * scale))

    # Cell density by bin
    bin_size = BIN_PIXELS / scale
    columns = math.ceil((die[2] - die[0]) / bin_size)
    rows = math.ceil((die[3] - die[1]) / bin_size)
    area = [[0.0] * columns for _ in range(rows)]
    for xmin, ymin, xmax, ymax in cells:
        column = min(int(((xmin + xmax) / 2 - die[0]) / bin_size), columns - 1)
        row = min(int(((ymin + ymax) / 2 - die[1]) / bin_size), rows - 1)
        area[row][column] += (xmax - xmin) * (ymax - ymin)
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / bin_size ** 2
            if density > 0:
                level = min(int(density * GREY_LEVELS), GREY_LEVELS - 1)
                x0, y0, x1, y1 = pixels((die[0] + column * bin_size, die[1] + row * bin_size,
                                         die[0] + (column + 1) * bin_size, die[1] + (row + 1) * bin_size))
                canvas.fill(x0, y0, x1, y1, FIRST_GREY + level)

    # Keep-out, hatched
    x0, y0, x1, y1 = pixels(keepout)
    for y in range(y0, y1):
        for x in range(x0, x1):
            canvas.rows[y][x] = KEEPOUT_COLOUR if (x + y) % 6 == 0 else WHITE
    canvas.frame(x0, y0, x1 - 1, y1 - 1, KEEPOUT_COLOUR)
    canvas.text(x0 + 4, y0 + 4, "KEEP-OUT", scale=1)

    # Partitions and RAM macros
    colours = {PARTITION: PARTITION_COLOUR, TSI_RAM: TSI_COLOUR, MAP_RAM: MAP_COLOUR}
    for kind, label, box in blocks:
        x0, y0, x1, y1 = pixels(box)
        canvas.fill(x0, y0, x1, y1, colours[kind])
        canvas.frame(x0, y0, x1 - 1, y1 - 1, BLACK)
        for font in (2, 1):
            width = (6 * len(label) - 1) * font
            if width <= x1 - x0 - 4 and 7 * font <= y1 - y0 - 4:
                canvas.text((x0 + x1 - width) // 2, (y0 + y1 - 7 * font) // 2, label, scale=font)
                break

    x0, y0, x1, y1 = pixels(die)
    canvas.frame(x0, y0, x1, y1, BLACK)

    # Legend
    top = MARGIN + map_height + 12
    left = MARGIN
    entries = [(PARTITION_COLOUR, "PARTITION"), (TSI_COLOUR, "TSI RAM 256X256"),
               (MAP_COLOUR, "MAP RAM 128X64"), (KEEPOUT_COLOUR, "KEEP-OUT")]
    for colour, text in entries:
        canvas.fill(left, top, left + 14, top + 10, colour)
        canvas.frame(left, top, left + 13, top + 9, BLACK)
        canvas.text(left + 20, top + 2, text, scale=1)
        left += 20 + 6 * len(text) + 16
    canvas.text(MARGIN, top + 20, "CELLS 0-100%", scale=1)
    left = MARGIN + 6 * 12 + 8
    for level in range(GREY_LEVELS):
        canvas.fill(left + level * 14, top + 18, left + level * 14 + 12, top + 30, FIRST_GREY + level)
    canvas.text(left + GREY_LEVELS * 14 + 12, top + 20, f"OREWA_XC {die[2] - die[0]:.0f} X {die[3] - die[1]:.0f} UM",
                scale=1)

    # The congestion map writes with its own palette, so it is swapped for ours.
    congestion_map.PALETTE = PALETTE
    directory = os.path.dirname(arguments.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    canvas.write_png(arguments.out)
    print(f"picture   {arguments.out} {canvas.width} x {canvas.height} px, "
          f"{os.path.getsize(arguments.out)} bytes, {len(cells)} cells")


if __name__ == "__main__":
    main()
