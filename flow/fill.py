import math
import re
import time

import pya

FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
MEMORY_PREFIX = "RM_IHPSG13_"

SEAL_CLEARANCE = 5.0
CELL_CLEARANCE = 1.1  # AFil.c, GFil.d and GFil.e against whatever a cell holds at its edge
KEEPOUT_CLEARANCE = 2.0
TILE_SIDE = 250.0

# Activ and GatPoly bars side by side in a 10.0 x 5.8 um pattern
ACTIV_BOX = (0.0, 0.0, 4.0, 5.0)
GATPOLY_BOX = (4.5, 0.0, 9.4, 5.0)
PATTERN_STEP = (10.0, 5.8)
ACTIV_SPACE = 0.42
GATPOLY_SPACE = 0.8
FRONT_MIN_SIDE = 1.0

# Metal2 to Metal5 inside the core
METAL_LAYERS = (10, 30, 50, 67)
METAL_BOX = (0.0, 0.0, 4.58, 4.58)
METAL_PITCH = {10: 5.0, 30: 5.0, 50: 6.0, 67: 6.0}  # wider on Metal4 and Metal5 to stay clear of the 60% of Mn.k
METAL_SPACE = 0.42
METAL_MIN_SIDE = 1.0
WIRE_CLEARANCE = 0.6  # above the 0.42 of MFil.c, to keep coupling onto signal wires down

started = time.time()
layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def on_grid(value, up):
    step = um(0.005)
    return (math.ceil if up else math.floor)(value / step) * step


def shapes_near(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_overlapping(index, box))


def snapped(box, min_side):
    box = pya.Box(on_grid(box.left, True), on_grid(box.bottom, True),
                  on_grid(box.right, False), on_grid(box.top, False))
    return box if box.width() >= min_side and box.height() >= min_side else None


# The largest rectangle of a piece is taken from its slabs in both directions, which is enough for the channels
# left between wires.
def largest_rectangle(region, min_side):
    best = None
    for polygon in region.each():
        for mode in (pya.Polygon.TD_htrapezoids, pya.Polygon.TD_vtrapezoids):
            for slab in polygon.decompose_trapezoids(mode):
                box = snapped(slab.bbox(), min_side) if slab.is_box() else None
                if box and (best is None or box.area() > best.area()):
                    best = box
    return best


# Every pattern box is cut to the allowed area and filled with its largest rectangles, each kept a space away from
# the others in the box. Boxes of the pattern never come closer than that space, so the result needs no check.
def fill_pattern(allowed, area_box, origin, step, pattern_box, min_side, space, shapes):
    columns = range((area_box.left - origin.x) // step[0], (area_box.right - origin.x) // step[0] + 1)
    rows = range((area_box.bottom - origin.y) // step[1], (area_box.top - origin.y) // step[1] + 1)
    boxes = pya.Region()
    for column in columns:
        for row in rows:
            x = origin.x + column * step[0]
            y = origin.y + row * step[1]
            boxes.insert(pya.Box(x + pattern_box[0], y + pattern_box[1], x + pattern_box[2], y + pattern_box[3]))
    pieces = {}
    for polygon in (boxes & allowed).each():
        corner = polygon.bbox().p1
        key = ((corner.x - origin.x - pattern_box[0]) // step[0], (corner.y - origin.y - pattern_box[1]) // step[1])
        pieces.setdefault(key, []).append(polygon)
    placed = 0
    for polygons in pieces.values():
        if len(polygons) == 1 and polygons[0].is_box():
            box = snapped(polygons[0].bbox(), min_side)
            if box:
                shapes.insert(box)
                placed += box.area()
            continue
        rest = pya.Region()
        for polygon in polygons:
            rest.insert(polygon)
        while not rest.is_empty():
            box = largest_rectangle(rest, min_side)
            if box is None:
                break
            shapes.insert(box)
            placed += box.area()
            rest -= pya.Region(box.enlarged(space, space))
    return placed


def tiles(area_box, step):
    columns = max(1, int(um(TILE_SIDE) // step[0]))
    rows = max(1, int(um(TILE_SIDE) // step[1]))
    y = area_box.bottom
    while y < area_box.top:
        x = area_box.left
        while x < area_box.right:
            yield pya.Box(x, y, min(x + columns * step[0], area_box.right), min(y + rows * step[1], area_box.top))
            x += columns * step[0]
        y += rows * step[1]


# SIZES
size_text = open(size).read()  # noqa: F821
core = [float(value) for value in re.search(r"CORE_AREA = (\S+) (\S+) (\S+) (\S+)", size_text).groups()]
keepout_side = float(re.search(r"set plan_keepout (\S+)", open(plan).read()).group(1))  # noqa: F821
core_box = pya.Box(um(core[0]), um(core[1]), um(core[2]), um(core[3]))
keepout_box = pya.Box(um(core[2] - keepout_side), um(core[3] - keepout_side), um(core[2]), um(core[3]))
clear_box = keepout_box.enlarged(um(KEEPOUT_CLEARANCE), um(KEEPOUT_CLEARANCE))

# FILL CELLS
fill_layers = {}
for cell in layout.each_cell():
    layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    if layers and all(layout.get_info(index).datatype == FILL_DATATYPE for index in layers):
        fill_layers[cell.cell_index()] = {layout.get_info(index).layer for index in layers}

# OBSTRUCTIONS
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
frame = seal.holes().sized(-um(SEAL_CLEARANCE))
if frame.is_empty():
    raise RuntimeError("fill.py: no seal ring in the layout, so there is no frame to fill")

memory_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(MEMORY_PREFIX)}
seal_cells = {cell.cell_index() for cell in layout.each_cell()
              if not cell.shapes(layout.layer(*EDGE_SEAL)).is_empty()}
cells = pya.Region()
memories = pya.Region()
for inst in top.each_inst():
    if inst.cell_index in fill_layers or inst.cell_index in seal_cells:
        continue
    cells.insert(inst.bbox())
    if inst.cell_index in memory_cells:
        memories.insert(inst.bbox())
cells.merge()

# KEEP-OUT AND KIT METAL FILL
# Fill cells are dropped from the keep-out on every layer. In the core the kit's Metal2 to Metal5 tiles are mostly
# its 1 um squares on a 2.5 um pitch, each blocking three times its own area, so they are dropped there too, except
# over the memories, and the core is filled again below. The top's instances are rebuilt in one pass because deleting
# them one at a time takes hours with two million of them.
memory_boxes = [polygon.bbox() for polygon in memories.each()]


def dropped(cell_index, box):
    layers = fill_layers.get(cell_index)
    if layers is None:
        return False
    if box.overlaps(clear_box):
        return True
    if not layers & set(METAL_LAYERS) or not box.inside(core_box):
        return False
    return not any(box.overlaps(memory) for memory in memory_boxes)


reach_box = core_box.enlarged(um(KEEPOUT_CLEARANCE), um(KEEPOUT_CLEARANCE))
kept = []
removed = 0
for inst in top.each_inst():
    array = inst.cell_inst
    if inst.cell_index not in fill_layers or not inst.bbox().overlaps(reach_box):
        kept.append((array, inst.prop_id))
        continue
    cell_box = layout.cell(inst.cell_index).bbox()
    for a in range(array.na if array.is_regular_array() else 1):
        for b in range(array.nb if array.is_regular_array() else 1):
            trans = array.cplx_trans
            if array.is_regular_array():
                trans = pya.ICplxTrans(array.a * a + array.b * b) * trans
            if dropped(inst.cell_index, cell_box.transformed(trans)):
                removed += 1
            else:
                kept.append((pya.CellInstArray(inst.cell_index, trans), inst.prop_id))
top.clear_insts()
for array, prop_id in kept:
    if prop_id:
        top.insert(array, prop_id)
    else:
        top.insert(array)
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).datatype != FILL_DATATYPE:
        continue
    shapes = top.shapes(layer_index)
    doomed = list(shapes.each_overlapping(clear_box))
    for shape in doomed:
        shapes.erase(shape)
    removed += len(doomed)
print(f"fill.py: {removed} kit fill cells and shapes dropped, {time.time() - started:.0f} s", flush=True)

# ACTIV AND GATPOLY
# No device layer may lie over a cell, so the core rows stay empty and the bars go round them.
front_area = frame - cells.sized(um(CELL_CLEARANCE)) - pya.Region(clear_box)
activ_fill = shapes_near(1, FILL_DATATYPE, frame.bbox())
gatpoly_fill = shapes_near(5, FILL_DATATYPE, frame.bbox())
activ_area = front_area - activ_fill.sized(um(ACTIV_SPACE))
gatpoly_area = front_area - gatpoly_fill.sized(um(GATPOLY_SPACE))

pattern_step = (um(PATTERN_STEP[0]), um(PATTERN_STEP[1]))
origin = frame.bbox().p1
activ_shapes = top.shapes(layout.layer(1, FILL_DATATYPE))
gatpoly_shapes = top.shapes(layout.layer(5, FILL_DATATYPE))
activ_placed = 0
gatpoly_placed = 0
for tile in tiles(frame.bbox(), pattern_step):
    tile_region = pya.Region(tile)
    activ_placed += fill_pattern(activ_area & tile_region, tile, origin, pattern_step, [um(v) for v in ACTIV_BOX],
                                 um(FRONT_MIN_SIDE), um(ACTIV_SPACE), activ_shapes)
    gatpoly_placed += fill_pattern(gatpoly_area & tile_region, tile, origin, pattern_step,
                                   [um(v) for v in GATPOLY_BOX], um(FRONT_MIN_SIDE), um(GATPOLY_SPACE), gatpoly_shapes)
print(f"fill.py: Activ {activ_placed * dbu * dbu:.0f} um2, GatPoly {gatpoly_placed * dbu * dbu:.0f} um2, "
      f"{time.time() - started:.0f} s", flush=True)

# METAL2 TO METAL5
metal_box = [um(value) for value in METAL_BOX]
core_area = (frame & pya.Region(core_box)) - memories - pya.Region(clear_box)
for layer in METAL_LAYERS:
    datatypes = [layout.get_info(index).datatype for index in layout.layer_indexes()
                 if layout.get_info(index).layer == layer and layout.get_info(index).datatype != FILL_DATATYPE]
    shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
    metal_step = (um(METAL_PITCH[layer]), um(METAL_PITCH[layer]))
    placed = 0
    for tile in tiles(core_box, metal_step):
        reach = tile.enlarged(um(2 * WIRE_CLEARANCE), um(2 * WIRE_CLEARANCE))
        wires = pya.Region()
        for datatype in datatypes:
            wires += shapes_near(layer, datatype, reach)
        fill = shapes_near(layer, FILL_DATATYPE, reach)
        allowed = (core_area & pya.Region(tile)) - wires.sized(um(WIRE_CLEARANCE)) - fill.sized(um(METAL_SPACE))
        placed += fill_pattern(allowed, tile, core_box.p1, metal_step, metal_box, um(METAL_MIN_SIDE),
                               um(METAL_SPACE), shapes)
    print(f"fill.py: Metal {layer}/{FILL_DATATYPE} {placed * dbu * dbu:.0f} um2 in the core, "
          f"{time.time() - started:.0f} s", flush=True)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"fill.py: written, {time.time() - started:.0f} s")
