#!/usr/bin/env python3
# ============================================================================
# spares_picture.py : picture of the spare clusters on the die
# ============================================================================
"""Usage: spares_picture.py FINAL.def VIEWS_DIR SPARES.tsv PICTURE.png

Draws the die, the SRAMs and each spare cluster of the final layout: red
for a cluster with spare flops, blue for one with gates alone.
"""

import pathlib
import re
import struct
import sys
import zlib

WIDTH = 1600
BACKGROUND = (16, 16, 16)
DIE = (90, 90, 90)
MACRO = (150, 110, 120)
WITH_FLOPS = (230, 60, 40)
GATES_ONLY = (60, 140, 230)


def macro_sizes(views):
    sizes = {}
    for lef in pathlib.Path(views).glob("*.lef"):
        text = lef.read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("    - ") and "sky130_sram" in line:
                match = re.search(r"- \S+ (\S+) .*\( (\d+) (\d+) \) (\S+)", line)
                master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((float(x) / units, float(y) / units, width, height))
            elif line.startswith("END COMPONENTS"):
                break
    return die, macros


def main(def_file, views, table, picture):
    die, macros = read_def(def_file, macro_sizes(views))
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]

    def fill(x, y, w, h, colour):
        left = max(0, int((x - die[0]) * scale))
        right = min(WIDTH, int((x + w - die[0]) * scale) + 1)
        bottom = max(0, int((y - die[1]) * scale))
        top = min(height, int((y + h - die[1]) * scale) + 1)
        for row in range(bottom, top):
            for column in range(left, right):
                pixels[height - 1 - row][column] = colour

    fill(die[0], die[1], die[2] - die[0], die[3] - die[1], DIE)
    fill(die[0] + 2, die[1] + 2, die[2] - die[0] - 4, die[3] - die[1] - 4, BACKGROUND)
    for x, y, w, h in macros:
        fill(x, y, w, h, MACRO)
    for line in pathlib.Path(table).read_text().splitlines():
        if line.startswith("#") or line.startswith("cluster"):
            continue
        name, x, y, area, cells = line.split("\t")
        colour = WITH_FLOPS if "sdfrtp" in cells else GATES_ONLY
        fill(float(x) - 15, float(y) - 15, 30, 30, colour)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(picture).write_bytes(png)


if __name__ == "__main__":
    main(*sys.argv[1:])
