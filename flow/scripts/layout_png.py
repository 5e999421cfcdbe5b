import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = max(1, int((die.yMax() - die.yMin()) * scale))

# CELL DENSITY
density = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append((master.getName(), box))
        continue
    if master.isFiller() or not inst.isPlaced():
        continue
    x = min(width - 1, int((box.xMin() + box.xMax()) / 2 * scale - die.xMin() * scale))
    y = min(height - 1, int((box.yMin() + box.yMax()) / 2 * scale - die.yMin() * scale))
    density[height - 1 - y][x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())

# Density is averaged over bins of BIN x BIN pixels, since one cell is about one pixel.
BIN = 4
pixel_area = (1.0 / scale) ** 2
binned = [[0.0] * width for _ in range(height)]
for y0 in range(0, height, BIN):
    for x0 in range(0, width, BIN):
        ys = range(y0, min(height, y0 + BIN))
        xs = range(x0, min(width, x0 + BIN))
        mean = sum(density[y][x] for y in ys for x in xs) / (len(ys) * len(xs))
        for y in ys:
            for x in xs:
                binned[y][x] = mean
image = []
for row in binned:
    line = []
    for area in row:
        fill = min(1.0, area / pixel_area)
        shade = int(255 - 200 * fill)
        line.append((shade, shade, shade))
    image.append(line)

# MACROS
colours = {"pfe_channel": (70, 120, 200), "RM_IHPSG13_1P": (200, 140, 60), "RM_IHPSG13_2P": (90, 170, 90)}


def colour_of(name):
    for key, value in colours.items():
        if name.startswith(key):
            return value
    return (150, 80, 160)


for name, box in macros:
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    colour = colour_of(name)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            base = image[height - 1 - y][x]
            image[height - 1 - y][x] = (0, 0, 0) if edge else tuple((c + 2 * b) // 3 for c, b in zip(colour, base))

# SPARE CELLS
# Each spare cell (named spare_*) as a green square of 5 x 5 pixels, so that its group shows.
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    box = inst.getBBox()
    x = min(width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale))
    y = min(height - 1, int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale))
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if 0 <= x + dx < width and 0 <= y + dy < height:
                image[height - 1 - (y + dy)][x + dx] = (0, 190, 60)

# PINS
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x = min(width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale))
        y = min(height - 1, int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale))
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    image[height - 1 - (y + dy)][x + dx] = (220, 30, 30)

# PNG
raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{png_path}: {width} x {height}, {len(macros)} macros")
