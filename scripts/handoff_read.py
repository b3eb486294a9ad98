import collections
import csv
import sys

import pya


def fail(message):
    print(f"FAIL handoff {view}: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["lowick_chip"]:
        fail(f"{path}: top cells {[cell.name for cell in tops]}, expected lowick_chip")
    return layout, tops[0]


outline = None

# GDS
if gds:
    layout, top = read(gds)
    seal = layout.cell("sealring")
    if seal is None or not any(instance.cell.name == "sealring" for instance in top.each_inst()):
        fail(f"{gds}: no seal ring in lowick_chip")
    fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]
    if not any(not top.begin_shapes_rec(index).at_end() for index in fill_layers):
        fail(f"{gds}: no fill shapes")
    outline = top.dbbox()
    print(f"read gds: {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
          f"{outline.width():.2f} x {outline.height():.2f} um")

# LEF
# Every pad of the pin map must have a pin shape with its signal's name.
if lef:
    layout, top = read(lef)
    if outline is not None and top.dbbox() != outline:
        fail(f"{lef}: outline {top.dbbox()} differs from the GDS's {outline}")
    labels = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels[shape.text_string] += 1
    with open(pads) as table:
        expected = collections.Counter(row["signal"] for row in csv.DictReader(table))
    if labels != expected:
        missing = sorted((expected - labels).elements())
        extra = sorted((labels - expected).elements())
        fail(f"{lef}: pins differ from the pin map (missing {missing[:6]}, extra {extra[:6]})")
    print(f"read lef: {sum(labels.values())} pins on {len(labels)} signals, "
          f"{top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")
