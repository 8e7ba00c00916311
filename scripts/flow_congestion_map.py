#!/usr/bin/env python3
"""Draws the global router's overflowing gcells over the die and the macros as a PNG."""
import re
import struct
import sys
import zlib

import numpy

MACRO_SIZES = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for master, x, y in re.findall(r"- \S+ (RM_IHPSG13_\S+) .*?(?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", text):
        width, height = MACRO_SIZES[master]
        macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def read_overflow(path):
    boxes = []
    pattern = re.compile(r"usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    with open(path) as report:
        text = report.read()
    for usage, excess, x1, y1, x2, y2 in pattern.findall(text):
        capacity = int(usage) - int(excess)
        boxes.append((float(x1), float(y1), float(x2), float(y2), int(usage) / max(capacity, 1)))
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, image_path = sys.argv[1:4]
    die, macros = read_def(def_path)
    boxes = read_overflow(report_path)
    scale = 1200.0 / die[2]
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (24, 24, 24)

    # MACROS
    for x, y, w, h in macros:
        image[height - int((y + h) * scale):height - int(y * scale), int(x * scale):int((x + w) * scale)] = (90, 110, 90)

    # OVERFLOW, YELLOW AT 100% TO RED AT 200% OF CAPACITY
    for x1, y1, x2, y2, ratio in boxes:
        level = min(max(ratio - 1.0, 0.0), 1.0)
        colour = (255, int(230 * (1.0 - level)), 0)
        image[height - int(y2 * scale) - 1:height - int(y1 * scale), int(x1 * scale):int(x2 * scale) + 1] = colour
    write_png(image_path, image)
    print(f"{len(boxes)} overflowing gcells drawn to {image_path}")


if __name__ == "__main__":
    main()
