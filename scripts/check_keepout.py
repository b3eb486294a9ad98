import argparse
import os
import re
import sys

import klayout.db as db

TEST_LAYER = (8, 0)  # Metal1
TOUCH_LAYER = (10, 0)  # Metal2
OUTLINE_LAYERS = {(189, 4), (39, 4)}  # prBoundary.boundary, EdgeSeal.boundary


def keepout_box(size_path, plan_path):
    size_text = open(size_path).read()
    found = re.search(r"CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", size_text)
    if not found:
        raise RuntimeError(f"{size_path} has no CORE_AREA")
    core = [float(value) for value in found.groups()]
    found = re.search(r"set plan_keepout\s+(\S+)", open(plan_path).read())
    if not found:
        raise RuntimeError(f"{plan_path} has no plan_keepout")
    side = float(found.group(1))
    return db.DBox(core[2] - side, core[3] - side, core[2], core[3])


# A shape counts when it shares area with the box, and a text when it lies strictly inside. Touching the edge is fine.
# The die and seal ring outlines cover the whole chip and are left out, but listed, when they are plain boxes that do.
def intruders(layout, box):
    top = layout.top_cells()
    if len(top) != 1:
        raise RuntimeError(f"the GDS has {len(top)} top cells")
    top = top[0]
    extent = top.bbox()
    search = box.to_itype(layout.dbu)
    inner = search.enlarged(-1, -1)
    window = db.Region(search)
    counts = {}
    reach = {}
    markers = []
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers += 1
        count = 0
        inside = db.Region()
        shapes = top.begin_shapes_rec_overlapping(index, search)
        while not shapes.at_end():
            shape = shapes.shape()
            transform = shapes.trans()
            if shape.is_text():
                position = transform * shape.text.trans.disp.to_p()
                if inner.contains(position):
                    count += 1
                    inside.insert(db.Box(position, position))
            elif (info.layer, info.datatype) in OUTLINE_LAYERS and shape.is_box() \
                    and extent.inside(transform * shape.box):
                markers.append(f"{info.layer}/{info.datatype}")
            elif shape.is_polygon() or shape.is_box() or shape.is_path():
                overlap = db.Region(transform * shape.polygon) & window
                if not overlap.is_empty():
                    count += 1
                    inside += overlap
            else:
                raise RuntimeError(f"unexpected shape {shape} on {info}")
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
            reach[(info.layer, info.datatype)] = inside.bbox().to_dtype(layout.dbu)
    return counts, reach, layers, markers


def report(layout, box, label):
    counts, reach, layers, markers = intruders(layout, box)
    print(f"{label}: keep-out ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um, "
          f"{layers} layers looked at")
    if markers:
        print(f"  chip outline markers left out: {' '.join(sorted(markers))}")
    for (layer, datatype), count in sorted(counts.items()):
        extent = reach[(layer, datatype)]
        print(f"  {layer}/{datatype}: {count} shapes in the keep-out, covering ({extent.left:.2f}, {extent.bottom:.2f}) "
              f"to ({extent.right:.2f}, {extent.top:.2f}) um")
    return counts


def self_test(layout, box, folder):
    # A shape in a child cell inside the box must be found, and one that only touches the box edge must not.
    before = report(layout, box, "self-test baseline")
    dbu = layout.dbu
    child = layout.create_cell("keepout_self_test")
    child.shapes(layout.layer(*TEST_LAYER)).insert(db.Box(0, 0, int(2.0 / dbu), int(2.0 / dbu)))
    top = layout.top_cells()[0]
    center = box.center()
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(int(center.x / dbu), int(center.y / dbu))))
    edge = int(round(box.left / dbu))
    middle = int(round(box.center().y / dbu))
    top.shapes(layout.layer(*TOUCH_LAYER)).insert(db.Box(edge - int(2.0 / dbu), middle, edge, middle + int(2.0 / dbu)))
    os.makedirs(folder, exist_ok=True)
    bad = os.path.join(folder, "keepout_bad.gds")
    layout.write(bad)

    bad_layout = db.Layout()
    bad_layout.read(bad)
    after = report(bad_layout, box, "self-test bad copy")
    added = {key: after.get(key, 0) - before.get(key, 0) for key in set(before) | set(after)}
    added = {key: value for key, value in added.items() if value}
    if added != {TEST_LAYER: 1}:
        print(f"SELF-TEST FAIL: expected one more shape on {TEST_LAYER[0]}/{TEST_LAYER[1]}, found {added}")
        return 1
    print(f"SELF-TEST PASS: the check fails on {bad} with one more shape on "
          f"{TEST_LAYER[0]}/{TEST_LAYER[1]}, and the touching shape is not counted")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("size", help="the flow's outline file with DIE_AREA and CORE_AREA")
    parser.add_argument("--plan", default="flow/plan.tcl")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()

    for path in (args.gds, args.size, args.plan):
        if not os.path.isfile(path):
            print(f"FAIL keep-out: {path} does not exist")
            return 1
    box = keepout_box(args.size, args.plan)
    layout = db.Layout()
    layout.read(args.gds)
    die = layout.top_cells()[0].dbbox()
    if not (die.contains(box.p1) and die.contains(box.p2)):
        print(f"FAIL keep-out: box {box} lies outside the GDS extent {die}")
        return 1

    if args.self_test:
        return self_test(layout, box, args.self_test)

    counts = report(layout, box, args.gds)
    if counts:
        print(f"FAIL keep-out: {sum(counts.values())} shapes on {len(counts)} layers")
        return 1
    print("PASS keep-out: empty on every layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
