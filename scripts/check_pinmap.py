#!/usr/bin/env python3
"""Holds the pad instances of rtl/lowick_chip.sv and doc/pinmap.rst to flow/pads.csv."""
import csv
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
table = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "flow" / "pads.csv"
rows = list(csv.DictReader(open(table)))
rtl = (root / "rtl" / "lowick_chip.sv").read_text()
pinmap = (root / "doc" / "pinmap.rst").read_text()
problems = []

# PACKAGE
if len(rows) != 52:
    problems.append("%d pads, not 52" % len(rows))
if [int(row["pin"]) for row in rows] != list(range(1, 53)):
    problems.append("pins are not numbered 1 to 52 in order")
for number, side in enumerate(["west", "south", "east", "north"]):
    sides = [row["side"] for row in rows[13 * number:13 * number + 13]]
    if sides != [side] * 13:
        problems.append("pins %d to %d are not all on the %s side" % (13 * number + 1, 13 * number + 13, side))
supplies = [row["signal"] for row in rows if row["signal"] in ("VDD", "VSS", "IOVDD", "IOVSS")]
for name, count in (("VDD", 8), ("VSS", 8), ("IOVDD", 4), ("IOVSS", 4)):
    if supplies.count(name) != count:
        problems.append("%d %s pads, not %d" % (supplies.count(name), name, count))

# SIGNAL SIDES
wanted = {"tdm_": "south", "ring_clk": "west", "ring_frame": "west", "ring_din": "west", "ring_dout": "east"}
for row in rows:
    for prefix, side in wanted.items():
        if row["signal"].startswith(prefix) and row["side"] != side:
            problems.append("%s is on the %s side, not %s" % (row["signal"], row["side"], side))

# RTL INSTANCES
order = []
for row in rows:
    found = re.search(r"(?:\(\* keep \*\) )?(\w+)\s+%s\s*\(([^;]*)\);" % re.escape(row["instance"]), rtl)
    if not found:
        problems.append("%s is not in the RTL" % row["instance"])
        continue
    order.append(found.start())
    if found.group(1) != row["cell"]:
        problems.append("%s is %s in the RTL, not %s" % (row["instance"], found.group(1), row["cell"]))
    if row["signal"] not in ("VDD", "VSS", "IOVDD", "IOVSS"):
        pad = re.search(r"\.pad\(([^)]*)\)", found.group(2))
        if not pad or pad.group(1).strip() != row["signal"]:
            problems.append("%s does not carry %s" % (row["instance"], row["signal"]))
if order != sorted(order):
    problems.append("the RTL does not list the pads in pin order")

# DOCUMENT
for row in rows:
    if "``%s``" % row["instance"] not in pinmap:
        problems.append("%s is missing from the pin map document" % row["instance"])

for problem in problems:
    print("FAIL pinmap: %s" % problem)
print("pinmap: %d passed, %d failed" % (0 if problems else 1, 1 if problems else 0))
sys.exit(1 if problems else 0)
