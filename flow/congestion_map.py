"""Congestion map of the top's global route: a picture of the gcells over capacity on each layer, and a table of
them by layer and by area of the die."""
import csv
import os
import struct
import sys
import zlib

folder, png_path, table_path = sys.argv[1:4]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
COLOURS = {"Metal1": (120, 120, 120), "Metal2": (0, 150, 0), "Metal3": (220, 0, 0), "Metal4": (255, 140, 0),
           "Metal5": (200, 0, 200), "TopMetal1": (0, 60, 255), "TopMetal2": (0, 200, 220)}
SCALE = 3


def read_boxes(path):
    """Die size and the partitions' boxes (um), as the dump script wrote them."""
    die, parts = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"{path}: cannot read the line {line!r}")
            box = tuple(float(word) for word in words[1:])
            if words[0] == "die":
                die = box[2:]
            else:
                parts.append(box)
    if die is None or len(parts) != 4:
        sys.exit(f"{path}: no die or not four partitions")
    return die, parts


def area_of(x, y, parts):
    """Name of the die's area that holds a point: a partition, an arm of the cross or the margin."""
    for x0, y0, x1, y1 in parts:
        if x0 <= x < x1 and y0 <= y < y1:
            return "partition edge"
    arm_x0 = min(box[2] for box in parts)
    arm_x1 = max(box[0] for box in parts)
    arm_y0 = min(box[3] for box in parts)
    arm_y1 = max(box[1] for box in parts)
    in_column = arm_x0 <= x < arm_x1
    in_row = arm_y0 <= y < arm_y1
    if in_column and in_row:
        return "centre of the cross"
    if in_row:
        return "west arm" if x < arm_x0 else "east arm"
    if in_column:
        return "south arm" if y < arm_y0 else "north arm"
    return "margin"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


die, parts = read_boxes(os.path.join(folder, "boxes.txt"))
cells = {}
for layer in LAYERS:
    path = os.path.join(folder, layer + ".csv")
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if rows[0][:4] != ["x0", "y0", "x1", "y1"] or len(rows) < 2:
        sys.exit(f"{path}: not a heat map dump")
    cells[layer] = [(float(r[0]), float(r[1]), float(r[2]), float(r[3]), float(r[4])) for r in rows[1:]]

step = cells["Metal1"][0][2] - cells["Metal1"][0][0]
columns, lines = int(die[0] / step) + 1, int(die[1] / step) + 1
width, height = columns * SCALE, lines * SCALE
pixels = bytearray([255] * width * height * 3)


def paint(x, y, colour):
    column, line = int(x / step), lines - 1 - int(y / step)
    for dy in range(SCALE):
        for dx in range(SCALE):
            offset = ((line * SCALE + dy) * width + column * SCALE + dx) * 3
            pixels[offset:offset + 3] = bytes(colour)


for x0, y0, x1, y1 in parts:
    for column in range(int(x0 / step), int(x1 / step)):
        for line in range(int(y0 / step), int(y1 / step)):
            paint(column * step, line * step, (225, 225, 225))

counts = {}
for layer in LAYERS:
    for x0, y0, x1, y1, value in cells[layer]:
        if value > 100.0:
            area = area_of((x0 + x1) / 2, (y0 + y1) / 2, parts)
            counts[(layer, area)] = counts.get((layer, area), 0) + 1
            paint(x0, y0, COLOURS[layer])
write_png(png_path, width, height, pixels)

areas = ["west arm", "centre of the cross", "east arm", "south arm", "north arm", "partition edge", "margin"]
with open(table_path, "w") as handle:
    handle.write("gcells over capacity (%.1f um) by layer and area\n" % step)
    handle.write("%-10s %s %8s\n" % ("layer", " ".join("%10s" % a.split()[0] for a in areas), "total"))
    for layer in LAYERS:
        row = [counts.get((layer, area), 0) for area in areas]
        handle.write("%-10s %s %8d\n" % (layer, " ".join("%10d" % n for n in row), sum(row)))
    handle.write("colours: " + ", ".join(f"{layer} {COLOURS[layer]}" for layer in LAYERS) + "\n")
