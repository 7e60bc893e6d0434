#!/usr/bin/env python3
"""Global-route usage by region, and a colour map of each layer."""

import argparse
import bisect
import os
import struct
import sys
import zlib

SUMMARY_LAYERS = ("M6", "M7")
REGIONS = ("tsi_row", "band", "partitions")

# Colours by usage over capacity: a dark-to-light ramp in steps of 10%
# up to 90%, then yellow, orange and red for the last steps.
RAMP_LOW = (20, 30, 90)
RAMP_MID = (30, 140, 150)
RAMP_HIGH = (175, 220, 150)
HOT = [(250, 215, 50), (245, 130, 30), (200, 20, 30)]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (140, 140, 140)

# Digits, M and % in a 5 x 7 font, for the titles and the legend
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def mix(first, second, share):
    return tuple(round(a + (b - a) * share) for a, b in zip(first, second))


def build_palette():
    palette = [WHITE, BLACK, GREY]
    for step in range(9):
        share = step / 8
        if share <= 0.5:
            palette.append(mix(RAMP_LOW, RAMP_MID, share * 2))
        else:
            palette.append(mix(RAMP_MID, RAMP_HIGH, share * 2 - 1))
    palette.extend(HOT)
    return palette


PALETTE = build_palette()
FIRST_BIN = 3
BIN_COUNT = 12


def colour_index(ratio):
    if ratio is None:
        return 2
    if ratio <= 0.9:
        return FIRST_BIN + min(int(ratio * 10), 8)
    if ratio <= 1.0:
        return FIRST_BIN + 9
    if ratio <= 1.1:
        return FIRST_BIN + 10
    return FIRST_BIN + 11


def read_grid(path):
    layers = {}
    xs = set()
    ys = set()
    try:
        with open(path) as table:
            header = table.readline().split()
            if header != ["layer", "x", "y", "capacity", "usage"]:
                fail(f"{path}: unexpected header {header}")
            for line in table:
                layer, x, y, capacity, usage = line.split("\t")
                layers.setdefault(layer, {})[(x, y)] = (float(capacity), float(usage))
                xs.add(x)
                ys.add(y)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError:
        fail(f"{path}: a line without five fields")
    if not layers:
        fail(f"{path}: no gcells")
    return layers, sorted(xs, key=float), sorted(ys, key=float)


def read_outlines(path):
    outlines = []
    try:
        with open(path) as table:
            table.readline()
            for line in table:
                kind, name, *box = line.rstrip("\n").split("\t")
                outlines.append((kind, name.replace("\\", ""), tuple(float(value) for value in box)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return outlines


class Grid:
    """Gcell columns and rows of one map, with the ratio of each layer."""

    def __init__(self, layers, xs, ys, die):
        self.x_edges = [float(x) for x in xs] + [die[2]]
        self.y_edges = [float(y) for y in ys] + [die[3]]
        self.ratios = {}
        for layer, cells in layers.items():
            if sum(capacity for capacity, usage in cells.values()) == 0:
                fail(f"{layer} has no capacity in any gcell: the database holds no global routes")
            rows = []
            for y in ys:
                row = []
                for x in xs:
                    capacity, usage = cells.get((x, y), (0.0, 0.0))
                    row.append(usage / capacity if capacity > 0 else None)
                rows.append(row)
            self.ratios[layer] = rows

    def mark_supply(self, outlines):
        self.supply = {layer: set() for layer in self.ratios}
        for kind, layer, (xmin, ymin, xmax, ymax) in outlines:
            if kind != "supply" or layer not in self.supply:
                continue
            for i in range(self.column_of(xmin), self.column_of(xmax - 1e-3) + 1):
                for j in range(self.row_of(ymin), self.row_of(ymax - 1e-3) + 1):
                    self.supply[layer].add((i, j))

    def centres_in(self, box):
        xmin, ymin, xmax, ymax = box
        columns = [i for i in range(len(self.x_edges) - 1)
                   if xmin <= (self.x_edges[i] + self.x_edges[i + 1]) / 2 < xmax]
        rows = [j for j in range(len(self.y_edges) - 1)
                if ymin <= (self.y_edges[j] + self.y_edges[j + 1]) / 2 < ymax]
        return columns, rows

    def column_of(self, x):
        return max(0, min(bisect.bisect_right(self.x_edges, x) - 1, len(self.x_edges) - 2))

    def row_of(self, y):
        return max(0, min(bisect.bisect_right(self.y_edges, y) - 1, len(self.y_edges) - 2))


def region_figures(grid, layer, box):
    columns, rows = grid.centres_in(box)
    cells = [(grid.ratios[layer][j][i], (i, j) in grid.supply[layer]) for j in rows for i in columns]
    cells = [(ratio, supply) for ratio, supply in cells if ratio is not None]
    if not cells:
        return None
    ratios = [ratio for ratio, supply in cells]
    return {
        "gcells": len(cells),
        "mean": f"{sum(ratios) / len(ratios):.3f}",
        "max": f"{max(ratios):.3f}",
        "over_90": sum(ratio > 0.9 for ratio in ratios),
        "over_100": sum(ratio > 1.0 for ratio in ratios),
        "supply": sum(supply for ratio, supply in cells),
        "supply_over_90": sum(supply and ratio > 0.9 for ratio, supply in cells),
    }


# Drawing

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, self.height)):
            self.rows[y][max(x0, 0):min(x1, self.width)] = bytes([colour]) * max(0, min(x1, self.width) - max(x0, 0))

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1 + 1, y0 + 1, colour)
        self.fill(x0, y1, x1 + 1, y1 + 1, colour)
        self.fill(x0, y0, x0 + 1, y1 + 1, colour)
        self.fill(x1, y0, x1 + 1, y1 + 1, colour)

    def text(self, x, y, words, scale=2):
        for char in words:
            for row, bits in enumerate(GLYPHS[char].split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, 1)
            x += 6 * scale

    def write_png(self, path):
        def chunk(tag, data):
            return (struct.pack(">I", len(data)) + tag + data
                    + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))

        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        colours = bytes(value for colour in PALETTE for value in colour)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


TITLE_HEIGHT = 20
LEGEND_HEIGHT = 40


def draw_map(canvas, grid, layer, outlines, left, top, step):
    """One layer at the top left corner given, with north up and one pixel
    for each step x step block of gcells, coloured by the block's worst."""
    ratios = grid.ratios[layer]
    columns = len(grid.x_edges) - 1
    rows = len(grid.y_edges) - 1
    width = (columns + step - 1) // step
    height = (rows + step - 1) // step
    canvas.text(left, top + 2, layer)
    top += TITLE_HEIGHT
    for py in range(height):
        line = canvas.rows[top + height - 1 - py]
        for px in range(width):
            block = [ratios[j][i]
                     for j in range(py * step, min((py + 1) * step, rows))
                     for i in range(px * step, min((px + 1) * step, columns))]
            known = [ratio for ratio in block if ratio is not None]
            line[left + px] = colour_index(max(known) if known else None)
    for kind, name, (xmin, ymin, xmax, ymax) in outlines:
        if kind in ("die", "region", "supply"):
            continue
        x0 = left + grid.column_of(xmin) // step
        x1 = left + grid.column_of(xmax - 1e-3) // step
        y0 = top + height - 1 - grid.row_of(ymax - 1e-3) // step
        y1 = top + height - 1 - grid.row_of(ymin) // step
        canvas.frame(x0, y0, x1, y1, 0)
    return width, height + TITLE_HEIGHT


def draw_legend(canvas, left, top):
    swatch = 28
    for number in range(BIN_COUNT):
        x = left + number * swatch
        canvas.fill(x, top, x + swatch - 2, top + 14, FIRST_BIN + number)
        label = str(number * 10)
        canvas.text(x, top + 18, label, scale=1)
    x = left + BIN_COUNT * swatch + 4
    canvas.text(x, top + 1, "%")


def layer_image(grid, layer, outlines, path):
    columns = len(grid.x_edges) - 1
    rows = len(grid.y_edges) - 1
    margin = 8
    canvas = Canvas(columns + 2 * margin, rows + TITLE_HEIGHT + LEGEND_HEIGHT + 2 * margin)
    draw_map(canvas, grid, layer, outlines, margin, margin, 1)
    draw_legend(canvas, margin, margin + TITLE_HEIGHT + rows + 8)
    canvas.write_png(path)


def panel_image(grid, layers, outlines, path, step=2, per_row=2):
    columns = (len(grid.x_edges) - 2 + step) // step
    rows = (len(grid.y_edges) - 2 + step) // step
    margin = 8
    panel_width = columns + margin
    panel_height = rows + TITLE_HEIGHT + margin
    lines = (len(layers) + per_row - 1) // per_row
    canvas = Canvas(per_row * panel_width + margin, lines * panel_height + LEGEND_HEIGHT + 2 * margin)
    for number, layer in enumerate(layers):
        left = margin + (number % per_row) * panel_width
        top = margin + (number // per_row) * panel_height
        draw_map(canvas, grid, layer, outlines, left, top, step)
    draw_legend(canvas, margin, margin + lines * panel_height + 4)
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid", help="TSV of layer, x, y, capacity and usage per gcell")
    parser.add_argument("outlines", help="TSV of the die, regions and macro outlines")
    parser.add_argument("--out", required=True, help="folder for the summary and pictures")
    parser.add_argument("--layers", nargs="*", default=None,
                        help="layers to draw one by one (all by default)")
    arguments = parser.parse_args()

    layers, xs, ys = read_grid(arguments.grid)
    outlines = read_outlines(arguments.outlines)
    dies = [box for kind, name, box in outlines if kind == "die"]
    if len(dies) != 1:
        fail(f"{arguments.outlines}: expected one die outline, found {len(dies)}")
    regions = {name: box for kind, name, box in outlines if kind == "region"}
    missing = [name for name in REGIONS if name not in regions]
    if missing:
        fail(f"{arguments.outlines}: no region {', '.join(missing)}")
    regions["die"] = dies[0]
    missing = [layer for layer in SUMMARY_LAYERS if layer not in layers]
    if missing:
        fail(f"{arguments.grid}: no gcells on {', '.join(missing)}")
    grid = Grid(layers, xs, ys, dies[0])
    grid.mark_supply(outlines)

    # Figures by region
    os.makedirs(arguments.out, exist_ok=True)
    fields = ("gcells", "mean", "max", "over_90", "over_100", "supply", "supply_over_90")
    lines = ["\t".join(("region", "layer") + fields)]
    for region in REGIONS + ("die",):
        for layer in layers:
            figures = region_figures(grid, layer, regions[region])
            if figures is None:
                fail(f"region {region} holds no gcell of capacity on {layer}")
            lines.append("\t".join([region, layer] + [str(figures[field]) for field in fields]))
    with open(os.path.join(arguments.out, "summary.tsv"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    for line in lines:
        if line.split("\t")[1] in SUMMARY_LAYERS + ("layer",):
            print(line)

    # Pictures
    ordered = sorted(layers, key=lambda name: (len(name), name))
    for layer in arguments.layers if arguments.layers is not None else ordered:
        if layer not in layers:
            fail(f"{arguments.grid}: no gcells on {layer}")
        layer_image(grid, layer, outlines, os.path.join(arguments.out, f"congestion_{layer}.png"))
    panel_image(grid, ordered, outlines, os.path.join(arguments.out, "congestion_layers.png"))


if __name__ == "__main__":
    main()
