import re

import pya

# The kit's Activ and GatPoly fill takes far too long on this die, so own tiles go wherever no cell lies. The tiles
# are sized for the global minimum densities (Activ 35%, GatPoly 15%). The kit's metal fill runs before this and
# knows nothing of the keep-out.

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22

TILE_WIDTH = 10.0
TILE_HEIGHT = 5.0
ACTIV_BOX = (0.0, 0.0, 3.5, 4.1)
GATPOLY_BOX = (4.6, 0.0, 8.9, 4.1)  # 1.1 um from the Activ on both sides
SEAL_CLEARANCE = 5.0
CELL_CLEARANCE = 1.1
KEEPOUT_CLEARANCE = 2.0

layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# SIZES
size_text = open(size).read()  # noqa: F821
core = [float(value) for value in re.search(r"CORE_AREA = (\S+) (\S+) (\S+) (\S+)", size_text).groups()]
keepout_side = float(re.search(r"set plan_keepout (\S+)", open(plan).read()).group(1))  # noqa: F821
core_box = pya.Box(um(core[0]), um(core[1]), um(core[2]), um(core[3]))
keepout_box = pya.Box(um(core[2] - keepout_side), um(core[3] - keepout_side), um(core[2]), um(core[3]))

# FILL AREA
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
frame = seal.holes().sized(-um(SEAL_CLEARANCE))
if frame.is_empty():
    raise RuntimeError("fill.py: no seal ring in the layout, so there is no frame to fill")

fill_cells = set()
for cell in layout.each_cell():
    layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    if layers and all(info.datatype == FILL_DATATYPE for info in layers):
        fill_cells.add(cell.cell_index())

# Every cell outline, pads and macros included, keeps the tiles out. That leaves the ring between the core and the
# pads and the few parts of the core without rows.
cells = pya.Region()
for inst in top.each_inst():
    box = inst.bbox()
    if inst.cell_index not in fill_cells and not core_box.inside(box):
        cells.insert(box)
area = frame - cells.sized(um(CELL_CLEARANCE))
area -= pya.Region(keepout_box.enlarged(um(KEEPOUT_CLEARANCE), um(KEEPOUT_CLEARANCE)))

# ACTIV AND GATPOLY TILES
frame_box = frame.bbox()
tiles = pya.Region()
tiles.merged_semantics = False
y = frame_box.bottom
while y + um(TILE_HEIGHT) <= frame_box.top:
    x = frame_box.left
    while x + um(TILE_WIDTH) <= frame_box.right:
        tiles.insert(pya.Box(x, y, x + um(TILE_WIDTH), y + um(TILE_HEIGHT)))
        x += um(TILE_WIDTH)
    y += um(TILE_HEIGHT)
tiles = tiles.inside(area)

activ = top.shapes(layout.layer(*ACTIV_FILL))
gatpoly = top.shapes(layout.layer(*GATPOLY_FILL))
for tile in tiles.each():
    corner = tile.bbox().p1
    for shapes, (x1, y1, x2, y2) in ((activ, ACTIV_BOX), (gatpoly, GATPOLY_BOX)):
        shapes.insert(pya.Box(corner.x + um(x1), corner.y + um(y1), corner.x + um(x2), corner.y + um(y2)))

# KEEP-OUT
clear_box = keepout_box.enlarged(um(KEEPOUT_CLEARANCE), um(KEEPOUT_CLEARANCE))
removed = 0
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).datatype != FILL_DATATYPE:
        continue
    shapes = top.shapes(layer_index)
    doomed = [shape for shape in shapes.each_overlapping(clear_box)]
    for shape in doomed:
        shapes.erase(shape)
    removed += len(doomed)
for inst in list(top.each_overlapping_inst(clear_box)):
    if inst.cell_index in fill_cells and inst.is_regular_array():
        inst.explode()
doomed = [inst for inst in top.each_overlapping_inst(clear_box) if inst.cell_index in fill_cells]
for inst in doomed:
    inst.delete()
removed += len(doomed)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"fill.py: {tiles.count()} Activ and GatPoly tiles, {removed} fill shapes and cells cleared from the keep-out")
