#!/usr/bin/env python3
"""Draw the placement of a nextpnr netlist (--write) as a small PNG, one colour per instance."""
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

from flow_report import group_names

# LFE5U-85F tile grid as nextpnr numbers it
COLUMNS, ROWS = 127, 96  # max_col 126 and max_row 95 in the Trellis device list
TILE = 6
SLICE_CAPACITY = 16  # eight LUT positions and eight flip-flops a tile

# Tableau 20, then greys for anything past it
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
    (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232), (255, 187, 120), (152, 223, 138),
    (255, 152, 150), (197, 176, 213), (196, 156, 148), (247, 182, 210), (219, 219, 141), (158, 218, 229),
    (127, 127, 127), (199, 199, 199),
]
BACKGROUND = (24, 24, 24)
EMPTY_TILE = (48, 48, 48)

# 5x7 glyphs, seven rows of five bits each, leftmost pixel in bit 4
GLYPHS = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "11110A04040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "_": "0000000000001F", ".": "00000000000C0C", "-": "0000001F000000", "[": "0E08080808080E",
    "]": "0E02020202020E", "(": "02040808080402", ")": "08040202020408", " ": "00000000000000",
    ">": "08040201020408", ":": "000C0C000C0C00", ",": "000000000C0408",
}


def glyph_rows(character):
    code = GLYPHS.get(character.upper(), GLYPHS["-"])
    return [int(code[index:index + 2], 16) for index in range(0, 14, 2)]


def draw_text(image, x, y, text, colour, scale=1):
    for offset, character in enumerate(text):
        for row, bits in enumerate(glyph_rows(character)):
            for column in range(5):
                if bits & (1 << (4 - column)):
                    top = y + row * scale
                    left = x + (offset * 6 + column) * scale
                    image[top:top + scale, left:left + scale] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write after placement")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--split-share", type=float, default=0.1,
                        help="instances above this share of the cells are split one level further")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"{args.netlist}: missing, so nextpnr stopped before it wrote the netlist")
        return 1
    netlist = json.loads(Path(args.netlist).read_text())
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        print(f"{args.netlist}: expected one flat module, found {len(modules)}")
        return 1
    cells = next(iter(modules.values()))["cells"]
    placed = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"{args.netlist}: cannot read the location of {name} ({bel})")
            return 1
        placed[name] = (int(match.group(1)), int(match.group(2)), cell["type"])
    if not placed:
        print(f"{args.netlist}: no placed cells, so it was written before placement")
        return 1
    unplaced = len(cells) - len(placed)

    groups = group_names(list(placed), args.split_share)
    ranked = [name for name, _ in Counter(groups.values()).most_common()]
    if len(ranked) > len(PALETTE):
        kept = set(ranked[:len(PALETTE) - 1])
        groups = {name: group if group in kept else "others" for name, group in groups.items()}
    sizes = Counter(groups.values())
    order = [name for name, _ in sizes.most_common()]
    colour_of = {name: PALETTE[index] for index, name in enumerate(order)}

    tiles = defaultdict(Counter)
    blocks = {}
    for name, (x, y, kind) in placed.items():
        if x >= COLUMNS or y >= ROWS:
            print(f"{args.netlist}: {name} at X{x}/Y{y} lies outside the LFE5U-85F grid")
            return 1
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            tiles[(x, y)][groups[name]] += 1
        else:
            blocks[(x, y)] = groups[name]

    legend_width = 8 + 6 * max(len(name) + 8 for name in order) + 8
    height = max(ROWS * TILE, 24 + 12 * len(order) + 8)
    image = np.zeros((height, COLUMNS * TILE + legend_width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    image[:ROWS * TILE, :COLUMNS * TILE] = EMPTY_TILE
    for (x, y), counts in tiles.items():
        group, _ = counts.most_common(1)[0]
        fill = min(1.0, sum(counts.values()) / SLICE_CAPACITY)
        colour = np.array(colour_of[group]) * (0.35 + 0.65 * fill)
        image[y * TILE:(y + 1) * TILE - 1, x * TILE:(x + 1) * TILE - 1] = colour.astype(np.uint8)
    for (x, y), group in blocks.items():
        image[y * TILE:(y + 1) * TILE - 1, x * TILE:(x + 1) * TILE - 1] = (255, 255, 255)
        image[y * TILE + 1:(y + 1) * TILE - 2, x * TILE + 1:(x + 1) * TILE - 2] = colour_of[group]

    left = COLUMNS * TILE + 8
    draw_text(image, left, 6, args.title or Path(args.netlist).stem, (230, 230, 230))
    for index, name in enumerate(order):
        top = 24 + 12 * index
        image[top:top + 7, left:left + 10] = colour_of[name]
        draw_text(image, left + 16, top, f"{name} {sizes[name]}", (230, 230, 230))
    write_png(args.png, image)
    print(f"{args.png}: {len(placed)} placed cells in {len(order)} groups, {unplaced} without a location, "
          f"{Path(args.png).stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
