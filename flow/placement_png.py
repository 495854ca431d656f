#!/usr/bin/env python3
"""Render a placed design as a PNG, every used site coloured by the unit that owns it."""
import argparse
import json
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

RECT = re.compile(rb'<rect x="(-?[\d.]+)" y="(-?[\d.]+)" width="(-?[\d.]+)" height="(-?[\d.]+)" '
                  rb'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"')
VIEWBOX = re.compile(rb'viewBox="0 0 ([\d.]+) ([\d.]+)"')

# nextpnr draws the ECP5 at 50 units a tile
TILE = 50.0

# Block RAM and multiplier sites are the only decals of this size
HARD_SITE = (2.5, 10.9)
HARD_TYPES = {"DP16KD": "block RAM", "MULT18X18D": "multiplier", "ALU54B": "multiplier"}

# Units by instance path, first match wins
UNITS = [
    (r"^core\.engines\[(\d)\]\.", "engine {}"),
    (r"^core\.tracking\[\d\]\.builder\.", "template builders"),
    (r"^core\.tracking\[\d\]\.", "tracking control"),
    (r"^core\.video\[\d\]\.builder\.", "pyramid builders"),
    (r"^core\.video\[\d\]\.", "capture"),
    (r"^core\.(store|tile_slices\[\d\])\.", "pyramid store"),
    (r"^core\.(queue|record_receivers\[\d\])\.", "result queue"),
    (r"^core\.(host|control|builder_registers)\.", "host group"),
    (r"^core\.imu\w*\.", "IMU front end"),
    (r"^core\.predictor\.", "IMU predictor"),
    (r"^core\.trace\w*\.", "trace capture"),
    (r"^pyramid\.", "SDRAM controller"),
]
OTHER = "I/O, clocks, other"

COLOURS = {
    "engine 0": (214, 39, 40),
    "engine 1": (255, 127, 14),
    "engine 2": (188, 189, 34),
    "engine 3": (140, 86, 75),
    "template builders": (44, 160, 44),
    "tracking control": (152, 223, 138),
    "pyramid builders": (31, 119, 180),
    "capture": (23, 190, 207),
    "pyramid store": (148, 103, 189),
    "result queue": (227, 119, 194),
    "host group": (127, 127, 127),
    "IMU front end": (0, 0, 128),
    "IMU predictor": (0, 128, 128),
    "trace capture": (128, 0, 64),
    "SDRAM controller": (0, 0, 0),
    OTHER: (90, 90, 160),
}
SITE = (225, 225, 225)
HARD_SITE_COLOURS = {"block RAM": (170, 205, 240), "multiplier": (245, 200, 150),
                     None: (200, 200, 200)}
WHITE = (255, 255, 255)

# 5x7 glyphs, one row a number, most significant of five bits on the left
GLYPHS = {
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30),
    "c": (0, 0, 14, 16, 16, 17, 14), "d": (1, 1, 13, 19, 17, 17, 15),
    "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (0, 15, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17),
    "i": (4, 0, 12, 4, 4, 4, 14), "j": (2, 0, 6, 2, 2, 18, 12),
    "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17),
    "o": (0, 0, 14, 17, 17, 17, 14), "p": (0, 0, 30, 17, 30, 16, 16),
    "q": (0, 0, 13, 19, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6),
    "u": (0, 0, 17, 17, 17, 19, 13), "v": (0, 0, 17, 17, 17, 10, 4),
    "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12),
    "/": (0, 1, 2, 4, 8, 16, 0), "-": (0, 0, 0, 31, 0, 0, 0),
    ",": (0, 0, 0, 0, 12, 4, 8), " ": (0, 0, 0, 0, 0, 0, 0),
    "A": (14, 17, 17, 31, 17, 17, 17), "D": (28, 18, 17, 17, 17, 18, 28),
    "I": (14, 4, 4, 4, 4, 4, 14), "M": (17, 27, 21, 21, 17, 17, 17),
    "O": (14, 17, 17, 17, 17, 17, 14), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "U": (17, 17, 17, 17, 17, 17, 14),
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, left, top, right, bottom, colour):
        for row in range(max(0, top), min(self.height, bottom)):
            start = (row * self.width + max(0, left)) * 3
            count = min(self.width, right) - max(0, left)
            if count > 0:
                self.pixels[start:start + 3 * count] = bytes(colour) * count

    def text(self, left, top, string, scale=2, colour=(0, 0, 0)):
        for index, character in enumerate(string):
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise ValueError(f"no glyph for {character!r}")
            x = left + index * 6 * scale
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.fill(x + column * scale, top + row * scale,
                                  x + (column + 1) * scale, top + (row + 1) * scale, colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return OTHER


def read_placement(path):
    """Units per logic tile and the unit and kind of every used block RAM and multiplier"""
    try:
        design = json.load(open(path))
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"{path}: {error}")
    tops = [module for module in design.get("modules", {}).values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        sys.exit(f"{path}: no single top module")
    logic = defaultdict(Counter)
    hard = {}
    placed = 0
    for name, cell in tops[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"{path}: unparsed BEL {bel} of {name}")
        tile = (int(match.group(1)), int(match.group(2)))
        placed += 1
        unit = unit_of(name)
        if cell["type"] in HARD_TYPES:
            hard[tile] = (unit, HARD_TYPES[cell["type"]])
        elif cell["type"].startswith("TRELLIS_") and cell["type"] != "TRELLIS_IO":
            logic[tile][unit] += 1
    if placed == 0:
        sys.exit(f"{path}: no cell carries NEXTPNR_BEL, not a placed design")
    return logic, hard


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg", help="nextpnr --placed-svg")
    parser.add_argument("placed", help="nextpnr --write of the same run")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=960, help="width of the device picture")
    parser.add_argument("--floorplan", help="table of flow/floorplan.py, whose sites are outlined")
    arguments = parser.parse_args()

    regions = []
    if arguments.floorplan:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import floorplan
        try:
            regions = floorplan.read_table(arguments.floorplan)
        except floorplan.FloorplanError as error:
            sys.exit(f"{arguments.floorplan}: {error}")

    text = open(arguments.svg, "rb").read()
    view = VIEWBOX.search(text)
    if not view:
        sys.exit(f"{arguments.svg}: no viewBox, not a nextpnr placement SVG")
    logic, hard = read_placement(arguments.placed)

    scale = arguments.width / float(view.group(1))
    device_height = int(float(view.group(2)) * scale) + 1

    # Sites by tile: slices, block RAM and multiplier decals, and I/O cells
    logic_tiles = set()
    hard_tiles = {}
    io_sites = []
    for match in RECT.finditer(text):
        x, y, w, h = (float(value) for value in match.groups()[:4])
        if w < 0:
            x, w = x + w, -w
        if h < 0:
            y, h = y + h, -h
        if match.group(5).lower() in (b"#fff", b"#808080"):
            continue
        tile = (int(x // TILE), int(y // TILE))
        size = (round(w, 1), round(h, 1))
        if size == HARD_SITE:
            hard_tiles[tile] = None
        elif max(size) >= 4:
            io_sites.append((x, y, w, h, match.group(6) != b"none"))
        else:
            logic_tiles.add(tile)
    if not logic_tiles or not hard_tiles:
        sys.exit(f"{arguments.svg}: no logic or block RAM sites found")

    # Each used block RAM or multiplier goes on the nearest site decal in its column
    for (x, y), entry in hard.items():
        candidates = [tile for tile in hard_tiles if tile[0] == x]
        if not candidates:
            sys.exit(f"{arguments.placed}: no site decal for the {entry[1]} at X{x}/Y{y}")
        hard_tiles[min(candidates, key=lambda tile: abs(tile[1] - y))] = entry
    kind_of_row = {tile[1]: entry[1] for tile, entry in hard_tiles.items() if entry}

    labels = list(COLOURS) + ["block RAM site, free", "multiplier site, free", "logic site, free",
                              "block site, kind unknown", "unit sites framed, free ones pale"]
    legend_width = 40 + 12 * max(len(label) for label in labels)
    canvas = Canvas(arguments.width + legend_width, max(device_height, 24 * len(labels) + 32))

    def block(tile, colour, frame=None):
        left, top = round(tile[0] * TILE * scale), round(tile[1] * TILE * scale)
        right, bottom = round((tile[0] + 1) * TILE * scale), round((tile[1] + 1) * TILE * scale)
        if frame:
            canvas.fill(left, top, right, bottom, frame)
        canvas.fill(left + 1, top + 1, right - 1, bottom - 1, colour)

    shown = Counter()
    for tile in logic_tiles:
        if logic.get(tile):
            unit = logic[tile].most_common(1)[0][0]
            block(tile, COLOURS[unit])
        else:
            block(tile, SITE)
    # Block RAM and multiplier sites get a dark frame, so their rows stand out
    # A free site that the floorplan gives to a unit takes a pale shade of the unit's colour
    assigned = {}
    for unit in regions:
        for sites in unit.sites.values():
            for site in sites:
                assigned[site] = tuple((channel + 2 * 255) // 3
                                       for channel in COLOURS[unit_of(unit.prefixes[0] + ".")])
    for tile, entry in hard_tiles.items():
        if entry:
            block(tile, COLOURS[entry[0]], frame=(40, 40, 40))
            shown[entry[0]] += 1
        elif tile in assigned:
            block(tile, assigned[tile], frame=(40, 40, 40))
        else:
            block(tile, HARD_SITE_COLOURS[kind_of_row.get(tile[1])], frame=(40, 40, 40))
            shown[kind_of_row.get(tile[1])] += 1
    for x, y, w, h, filled in io_sites:
        left, top = int(x * scale), int(y * scale)
        canvas.fill(left, top, max(left + 2, int((x + w) * scale) + 1),
                    max(top + 2, int((y + h) * scale) + 1), COLOURS[OTHER] if filled else SITE)
        shown[OTHER] += filled
    for counts in logic.values():
        shown.update(counts)

    # Each unit's share of a row of hard sites, framed in black
    def outline(left_tile, top_tile, right_tile, bottom_tile):
        left, top = round(left_tile * TILE * scale) - 1, round(top_tile * TILE * scale) - 1
        right, bottom = round(right_tile * TILE * scale) + 1, round(bottom_tile * TILE * scale) + 1
        for edge in ((left, top, right, top + 1), (left, bottom - 1, right, bottom),
                     (left, top, left + 1, bottom), (right - 1, top, right, bottom)):
            canvas.fill(*edge, (0, 0, 0))

    for unit in regions:
        for sites in unit.sites.values():
            for row in sorted({y for _, y in sites}):
                columns = sorted(x for x, y in sites if y == row)
                start = columns[0]
                for previous, column in zip(columns, columns[1:] + [None]):
                    if column is None or column - previous > 4:
                        outline(start, row, previous + 1, row + 1)
                        start = column

    # Legend
    left = arguments.width + 16
    top = 16
    entries = [(unit, COLOURS[unit]) for unit in COLOURS if shown[unit]]
    entries += [("block RAM site, free", HARD_SITE_COLOURS["block RAM"]),
                ("multiplier site, free", HARD_SITE_COLOURS["multiplier"]),
                ("logic site, free", SITE)]
    if shown[None]:
        entries.append(("block site, kind unknown", HARD_SITE_COLOURS[None]))
    if regions:
        entries.append(("unit sites framed, free ones pale", (0, 0, 0)))
    for label, colour in entries:
        canvas.fill(left, top, left + 14, top + 14, colour)
        canvas.text(left + 22, top, label)
        top += 24

    canvas.write(arguments.png)
    print(f"{arguments.png}: {canvas.width}x{canvas.height}, "
          f"{sum(sum(counts.values()) for counts in logic.values())} logic cells in "
          f"{len(logic)} tiles, {len(hard)} block RAMs and multipliers, "
          f"{len([unit for unit in COLOURS if shown[unit]])} units in the legend")
    return 0


if __name__ == "__main__":
    sys.exit(main())
