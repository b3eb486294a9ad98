"""TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR): where a TopMetal2 line is wider than 5.0 um,
no other TopMetal2 shape may face it closer than 5.0 um over a parallel run of more than 50.0 um. The kit's deck
codes this rule as a separation between the layer and its own wide part, which finds nothing even on two 10 um
lines 4 um apart (tests/cases/gen_ring_cases.py), so this check measures it on the merged layer: every projected
space under 5.0 um with a run of more than 50.0 um, kept where one of its two edges runs along a wide part for more
than 50.0 um.

python3 scripts/check_tm2_space.py GDS [--cases FOLDER]. With --cases, the cases of tests/cases/gen_ring_cases.py
are written into FOLDER and checked first: the 4 um gap must fail and the 6 um gap pass, or the check stops."""
import argparse
import os
import subprocess
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def markers(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise RuntimeError(f"{path} has no TopMetal2 shapes")
    dbu = layout.dbu
    metal = db.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    half = round(WIDTH / 2 / dbu)
    # A line exactly WIDTH wide vanishes when sized down by half of it, so only wider parts stay.
    wide = metal.sized(-half).sized(half) & metal
    wide_grown = wide.sized(1)
    run = round(RUN / dbu)
    pairs = metal.space_check(round(SPACE / dbu), False, db.Metrics.Projection, None, run + 1)
    found = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            along = db.Edges([edge]).inside_part(wide_grown)
            if along.length() > run:
                box = pair.bbox()
                found.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                              max(box.width(), box.height()) * dbu))
                break
    return len(metal), len(wide), found


def run_check(path, label):
    shapes, wide, found = markers(path)
    print(f"check_tm2_space: {label}: {shapes} TopMetal2 polygons, {wide} wide parts, {len(found)} markers")
    for x, y, distance, length in found:
        print(f"  TM2.bR at ({x:.2f}, {y:.2f}) um: {distance:.3f} um over {length:.1f} um")
    return not found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cases")
    args = parser.parse_args()
    if args.cases:
        here = os.path.dirname(os.path.abspath(__file__))
        subprocess.run([sys.executable, os.path.join(here, "..", "tests", "cases", "gen_ring_cases.py"), args.cases],
                       check=True)
        if run_check(os.path.join(args.cases, "ring_gap_4um.gds"), "case with a 4 um gap"):
            sys.exit("check_tm2_space: the 4 um case passed, so the check cannot see the rule")
        if not run_check(os.path.join(args.cases, "ring_gap_6um.gds"), "case with a 6 um gap"):
            sys.exit("check_tm2_space: the 6 um case failed, so the check marks what the rule allows")
    if not os.path.exists(args.gds):
        sys.exit(f"check_tm2_space: no {args.gds}")
    sys.exit(0 if run_check(args.gds, args.gds) else 1)


main()
