import os
import struct
import sys
import zlib

import odb

database, cell_list, output = sys.argv[1:4]
panel = 400
margin_um = 15.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
new_names = [line.strip() for line in open(cell_list) if line.strip()]
new_cells = [block.findInst(name) for name in new_names]
if not new_cells or any(inst is None for inst in new_cells):
    sys.exit(f"eco1_snapshot: cells of {cell_list} missing in {database}")


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# GROUPS
# New cells within 60 um of each other share a panel, and the four groups with the most new cells are drawn.
groups = []
for inst in new_cells:
    x1, y1, x2, y2 = box_of(inst)
    count = 1
    joined = [g for g in groups if x1 < g[2] + 60 * dbu and x2 > g[0] - 60 * dbu
              and y1 < g[3] + 60 * dbu and y2 > g[1] - 60 * dbu]
    for g in joined:
        groups.remove(g)
        x1, y1, x2, y2 = min(x1, g[0]), min(y1, g[1]), max(x2, g[2]), max(y2, g[3])
        count += g[4]
    groups.append((x1, y1, x2, y2, count))
groups = sorted(groups, key=lambda g: -g[4])[:4]
columns = 1 if len(groups) == 1 else 2
lines = (len(groups) + columns - 1) // columns
width = columns * panel
height = lines * panel
pixels = bytearray([255] * width * height * 3)

# CELLS
new_set = set(new_names)
everything = [(inst.getName(), inst.getMaster(), box_of(inst)) for inst in block.getInsts() if inst.isPlaced()]
for index, group in enumerate(groups):
    left = (index % columns) * panel
    top = (index // columns) * panel
    margin = int(margin_um * dbu)
    side = max(group[2] - group[0], group[3] - group[1]) + 2 * margin
    x0 = (group[0] + group[2]) // 2 - side // 2
    y0 = (group[1] + group[3]) // 2 - side // 2
    scale = (panel - 4) / side

    def fill(box, color, outline=False):
        px1 = int((box[0] - x0) * scale)
        px2 = max(px1 + 1, int((box[2] - x0) * scale))
        py1 = int((y0 + side - box[3]) * scale)
        py2 = max(py1 + 1, int((y0 + side - box[1]) * scale))
        for y in range(max(0, py1), min(panel - 4, py2)):
            for x in range(max(0, px1), min(panel - 4, px2)):
                if outline and py1 < y < py2 - 1 and px1 < x < px2 - 1:
                    continue
                offset = ((top + 2 + y) * width + left + 2 + x) * 3
                pixels[offset:offset + 3] = bytes(color)

    for name, master, box in everything:
        if box[2] < x0 or box[0] > x0 + side or box[3] < y0 or box[1] > y0 + side:
            continue
        master_name = master.getName()
        if name in new_set:
            continue
        if master.isBlock():
            color = (90, 120, 200)
        elif master_name.startswith(("sg13g2_decap", "sg13g2_fill")):
            color = (215, 215, 215)
        elif master_name.startswith("sg13g2_antenna"):
            color = (230, 170, 60)
        else:
            color = (120, 180, 130)
        fill(box, color)
        fill(box, (70, 110, 80), outline=True)
    for inst in new_cells:
        box = box_of(inst)
        if box[2] < x0 or box[0] > x0 + side or box[3] < y0 or box[1] > y0 + side:
            continue
        fill(box, (220, 30, 30))
        fill(box, (90, 0, 0), outline=True)
    fill((x0, y0, x0 + side, y0 + side), (0, 0, 0), outline=True)

rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(output, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))
print(f"eco1_snapshot: wrote {output} ({os.path.getsize(output)} bytes, {len(groups)} regions, "
      f"{len(new_cells)} new cells in red)")
