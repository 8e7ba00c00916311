#!/usr/bin/env python3
"""Mark groups of cells (the spares, by default) on a layout picture: each group whose
instances match the pattern gets a filled square at its centre. The die is taken as the
bounding box of the picture's non-background pixels."""
import argparse
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"picture_marks: {message}")


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path}: not a PNG file")
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or colour not in (2, 6) or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                best = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))[2]
                line[index] = (line[index] + best) & 255
            elif kind != 0:
                fail(f"{path}: unknown filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)
    colour = 2 if channels == 3 else 6
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", default=r"^(spare_(?:c\d+|k\d+_\d+))_")
    parser.add_argument("--size", type=int, default=7)
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail("no DIEAREA")
    x0, y0, x1, y1 = map(int, die.groups())
    groups = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M):
        match = re.match(args.group, name)
        if match:
            groups.setdefault(match.group(1), []).append((int(x), int(y)))
    if not groups:
        fail("no instance matches the group pattern")

    width, height, channels, rows = read_png(args.png)
    background = tuple(rows[0][:3])
    columns = [column for column in range(width) if any(tuple(rows[row][column * channels:column * channels + 3]) != background for row in range(0, height, 4))]
    lines = [row for row in range(height) if any(tuple(rows[row][column * channels:column * channels + 3]) != background for column in range(0, width, 4))]
    if not columns or not lines:
        fail("the picture is empty")
    left, right, top, bottom = min(columns), max(columns), min(lines), max(lines)

    half = args.size // 2
    for places in groups.values():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        column = round(left + (x - x0) / (x1 - x0) * (right - left))
        row = round(bottom - (y - y0) / (y1 - y0) * (bottom - top))
        for dy in range(-half, half + 1):
            for dx in range(-half, half + 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    edge = abs(dx) == half or abs(dy) == half
                    pixel = (0, 0, 0) if edge else (255, 230, 0)
                    rows[row + dy][(column + dx) * channels:(column + dx) * channels + 3] = bytes(pixel)
    write_png(args.out, width, height, channels, rows)
    print(f"picture_marks: {len(groups)} groups marked on {width} x {height} pixels")


if __name__ == "__main__":
    main()
