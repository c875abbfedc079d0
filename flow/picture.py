#!/usr/bin/env python3
"""Draw a placed or routed block from its DEF as a PNG: cells coloured by unit, macros, soft blockages and pins.

Taps, fill and decap cells are left out, so that a routed block shows where each unit was placed."""

import os
import re
import struct
import sys
import zlib

UNITS = [
    ("u_capture", (70, 130, 180)),
    ("u_correction", (60, 170, 110)),
    ("u_forward", (230, 150, 40)),
    ("u_multiply", (200, 70, 70)),
    ("u_inverse", (150, 90, 190)),
    ("u_stitch", (40, 170, 190)),
    ("u_control", (150, 150, 60)),
]
OTHER = (170, 170, 170)
MACRO = (60, 60, 60)
SOFT = (250, 225, 170)
PIN = (200, 0, 0)
SCALE = 4.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")])
    with open(def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        x1, y1, x2, y2 = (int(value * SCALE) for value in box)
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x1), min(width, x2 + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for match in re.finditer(r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        fill([int(value) / scale for value in match.groups()], SOFT)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    macros = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, _ = match.groups()
        if master not in sizes:
            continue
        size = sizes[master]
        box = (int(x) / scale, int(y) / scale, int(x) / scale + size[0], int(y) / scale + size[1])
        if master.startswith("fake"):
            macros.append(box)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = name.replace("\\", "")
        colour = next((colour for prefix, colour in UNITS if name.startswith(prefix)), OTHER)
        fill(box, colour)
    for box in macros:
        fill(box, MACRO)

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in pins.split(";"):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        x, y = (int(value) / scale for value in match.groups())
        fill((x - 0.4, y - 0.4, x + 0.4, y + 0.4), PIN)

    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main()
