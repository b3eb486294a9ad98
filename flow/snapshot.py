import os
import struct
import sys
import zlib

import odb

database = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/ihp-sg13g2/lowick_chip/base/3_place.odb"
output = sys.argv[2] if len(sys.argv) > 2 else "runs/flow_placed.png"
size = 800
keepout_um = 250.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = size / die.dx()
pixels = bytearray([255] * size * size * 3)


def fill(box, color, outline=False):
    x1 = int((box[0] - die.xMin()) * scale)
    x2 = max(x1 + 1, int((box[2] - die.xMin()) * scale))
    y1 = int((die.yMax() - box[3]) * scale)
    y2 = max(y1 + 1, int((die.yMax() - box[1]) * scale))
    for y in range(max(0, y1), min(size, y2)):
        for x in range(max(0, x1), min(size, x2)):
            if outline and y1 < y < y2 - 1 and x1 < x < x2 - 1:
                continue
            offset = (y * size + x) * 3
            pixels[offset:offset + 3] = bytes(color)


# CELLS
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        fill(rect, (90, 120, 200))
        pin_side = rect[1] if inst.getOrient() == "R0" else rect[3] - 4 * dbu
        fill((rect[0], pin_side, rect[2], pin_side + 4 * dbu), (200, 40, 40))
    elif master.getName().startswith("bondpad"):
        fill(rect, (200, 170, 60))
    elif master.isPad() or master.getType().startswith("PAD") or master.getName() == "sg13g2_Corner":
        fill(rect, (110, 110, 110))
    elif master.isCore():
        fill(rect, (60, 160, 80))

# OUTLINES
core = block.getCoreArea()
fill((core.xMin(), core.yMin(), core.xMax(), core.yMax()), (0, 0, 0), outline=True)
keepout = int(keepout_um * dbu)
fill((core.xMax() - keepout, core.yMax() - keepout, core.xMax(), core.yMax()), (220, 0, 0), outline=True)
fill((die.xMin(), die.yMin(), die.xMax(), die.yMax()), (0, 0, 0), outline=True)

rows = b"".join(b"\x00" + bytes(pixels[y * size * 3:(y + 1) * size * 3]) for y in range(size))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(output, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))
print(f"wrote {output} ({os.path.getsize(output)} bytes)")
