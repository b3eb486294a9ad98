"""Writes two small GDS cases for the kit's TopMetal2 table, each with two 10 um TopMetal2 lines 1,000 um long side
by side, as the core ring lays its two nets: ring_gap_4um.gds with the 4 um gap of the earlier ring, which breaks
TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50 um), and ring_gap_6um.gds with the ring's
6 um gap, which keeps it. Run with KLayout's Python module: python3 tests/cases/gen_ring_cases.py OUTPUT_FOLDER."""
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for gap in (4.0, 6.0):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lowick_chip")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, 1000.0, 10.0))
    top.shapes(layer).insert(db.DBox(0.0, 10.0 + gap, 1000.0, 20.0 + gap))
    layout.write(os.path.join(folder, f"ring_gap_{gap:.0f}um.gds"))
