#!/usr/bin/env python3
"""Draws a placed DEF's cells in grey, macros in blue and the cells whose
names start with a prefix in red, as a PNG."""

import argparse
import re
import struct
import zlib

import numpy


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = re.findall(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                       components)
    return units, die, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, image, comment):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--prefix", default="change_")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the macros' sizes")
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)
    marked = 0
    for name, master, x, y, orientation in cells:
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_antenna"):
            continue
        column = int((int(x) - die[0]) * scale)
        row = height - 1 - int((int(y) - die[1]) * scale)
        if master in sizes:
            width_um, height_um = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width_um, height_um = height_um, width_um
            right = int((int(x) - die[0] + width_um * units) * scale)
            top = height - 1 - int((int(y) - die[1] + height_um * units) * scale)
            image[max(top, 0):row, column:right] = (150, 170, 220)
        elif name.startswith(args.prefix):
            image[max(row - 2, 0):row + 1, column:column + 3] = (220, 30, 30)
            marked += 1
        else:
            image[row, column] = (170, 170, 170)
    write_png(args.png, image, f"made by scripts/eco/change_picture.py from {args.def_file}")
    print(f"{args.png}: {len(cells)} components, {marked} of them {args.prefix}*")


if __name__ == "__main__":
    main()
