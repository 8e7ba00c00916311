"""Draws the global router's overflow report over the block outline as a PNG."""
import re
import struct
import sys
import zlib

outline_file, report_file, image_file = sys.argv[1:4]
WIDTH = 1600

die = None
macros = []
with open(outline_file) as handle:
    for line in handle:
        kind, name, *box = line.split()
        box = [float(value) for value in box]
        if kind == "die":
            die = box
        else:
            macros.append(box)
if die is None:
    sys.exit("no die outline in " + outline_file)

cells = []
usage = capacity = None
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
with open(report_file) as handle:
    for line in handle:
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
        found = pattern.search(line)
        if found and usage is not None:
            cells.append(([float(value) for value in found.groups()], usage - capacity, max(capacity, 1)))

scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray([16, 16, 24] * WIDTH * height)


def fill(box, colour, outline=False):
    x1 = max(0, int((box[0] - die[0]) * scale))
    x2 = min(WIDTH - 1, int((box[2] - die[0]) * scale))
    y1 = max(0, int((die[3] - box[3]) * scale))
    y2 = min(height - 1, int((die[3] - box[1]) * scale))
    for y in range(y1, y2 + 1):
        for x in range(x1, x2 + 1):
            if outline and x not in (x1, x2) and y not in (y1, y2):
                continue
            at = 3 * (y * WIDTH + x)
            pixels[at:at + 3] = bytes(colour)


for box in macros:
    fill(box, (60, 70, 90))
    fill(box, (150, 160, 180), outline=True)
# Overflow as a share of the gcell's capacity: yellow at the first track short, red at half.
for box, overflow, cap in cells:
    share = max(0.0, min(1.0, overflow / (0.5 * cap)))
    fill(box, (255, int(230 * (1 - share)), 0))
fill(die, (255, 255, 255), outline=True)

rows = b"".join(b"\x00" + bytes(pixels[3 * WIDTH * y:3 * WIDTH * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
    handle.write(chunk(b"IEND", b""))
print(f"{image_file}: {len(cells)} overflowing gcells")
