#!/usr/bin/env python3
"""Render nextpnr's placement SVG as a small PNG: fabric sites in grey, placed cells in red."""
import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(rb'<rect x="(-?[\d.]+)" y="(-?[\d.]+)" width="(-?[\d.]+)" height="(-?[\d.]+)" '
                  rb'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"')
VIEWBOX = re.compile(rb'viewBox="0 0 ([\d.]+) ([\d.]+)"')

WHITE = (255, 255, 255)
SITE = (215, 215, 215)
PLACED = (200, 30, 30)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    text = open(arguments.svg, "rb").read()
    view = VIEWBOX.search(text)
    if not view:
        sys.exit(f"{arguments.svg}: no viewBox, not a nextpnr placement SVG")
    scale = arguments.width / float(view.group(1))
    width = arguments.width
    height = int(float(view.group(2)) * scale) + 1
    pixels = bytearray(WHITE * (width * height))

    placed = 0
    for match in RECT.finditer(text):
        x, y, w, h = (float(value) for value in match.groups()[:4])
        if w < 0:
            x, w = x + w, -w
        if h < 0:
            y, h = y + h, -h
        filled = match.group(6) != b"none"
        if match.group(5) == b"#fff":
            continue
        colour = PLACED if filled else SITE
        placed += filled
        for row in range(max(0, int(y * scale)), min(height, int((y + h) * scale) + 1)):
            for column in range(max(0, int(x * scale)), min(width, int((x + w) * scale) + 1)):
                offset = (row * width + column) * 3
                if filled or pixels[offset:offset + 3] == bytearray(WHITE):
                    pixels[offset:offset + 3] = bytes(colour)

    if placed == 0:
        sys.exit(f"{arguments.svg}: no placed cells found")
    write_png(arguments.png, width, height, pixels)
    print(f"{arguments.png}: {width}x{height}, {placed} placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
