#!/usr/bin/env python3
"""Holds the pad instances of rtl/lowick_chip.sv and doc/pinmap.rst to flow/pads.csv."""
import csv
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
table = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "flow" / "pads.csv"
document = pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else root / "doc" / "pinmap.rst"
rows = list(csv.DictReader(open(table)))
rtl = (root / "rtl" / "lowick_chip.sv").read_text()
pinmap = document.read_text()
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

# TIMING TABLES
def list_tables(text):
    tables = {}
    for found in re.finditer(r"^(\w+), (\w+) corner \(\w+\)\n~+\n\n\.\. list-table::\n(?:   :.*\n)*\n((?:   .*\n|     -\n)+)",
                             text, re.M):
        rows = []
        for block in re.split(r"^   \* - ", found.group(3), flags=re.M)[1:]:
            cells = re.split(r"\n     -(?: |$)", block.rstrip("\n"), flags=re.M)
            rows.append([cell.strip() for cell in cells])
        tables[(found.group(1), found.group(2))] = rows
    return tables


def number(cell):
    try:
        return float(cell)
    except ValueError:
        return None


# Data ports must meet their budgets. A miss on a mode or reset pin (scan_en, rst_n) is open work that the
# summary has to name.
hard = ("tdm_", "ring_", "irq", "bist_pass", "scan_in", "scan_out")
signals = [row for row in rows if row["signal"] not in ("VDD", "VSS", "IOVDD", "IOVSS")]
if "\nI/O timing through the pads\n" not in pinmap:
    problems.append("the pin map has no I/O timing section")
else:
    timing = pinmap[pinmap.index("\nI/O timing through the pads\n"):]
    summary = timing[timing.find("Budget summary"):timing.find("\n.. list-table::", timing.find("Budget summary"))]
    tables = list_tables(timing)
    for mode in ("func", "shift"):
        for role in ("slow", "fast"):
            table = tables.get((mode, role))
            if table is None:
                problems.append("no I/O timing table for %s at the %s corner" % (mode, role))
                continue
            if table[0][:2] != ["Pin", "Signal"] or len(table[0]) != 9:
                problems.append("the %s %s table has the header %s" % (mode, role, table[0]))
                continue
            body = table[1:]
            listed = [(row[0], row[1].strip("`")) for row in body]
            wanted = [(row["pin"], row["signal"]) for row in signals]
            if listed != wanted:
                problems.append("the %s %s table does not list the %d signal pads in pin order" % (mode, role, len(wanted)))
            for row in body:
                if len(row) != 9:
                    problems.append("%s %s: %s has %d cells" % (mode, role, row[1], len(row)))
                    continue
                name = row[1].strip("`")
                budget, arrival, required, slack = (number(row[index]) for index in (2, 5, 6, 7))
                if not row[2]:
                    if not re.match(r"^(clock source|held at [01]|untimed, ends at ``\S+``)$", row[3]):
                        problems.append("%s %s: %s has no figures (%s)" % (mode, role, name, row[3] or "empty"))
                    continue
                if None in (budget, arrival, required, slack, number(row[4])):
                    problems.append("%s %s: %s has a figure that is not a number" % (mode, role, name))
                    continue
                if abs(required - arrival - slack) > 0.002:
                    problems.append("%s %s: %s slack %.3f is not required %.3f less arrival %.3f" % (
                        mode, role, name, slack, required, arrival))
                if slack < 0 and name.startswith(hard):
                    problems.append("%s %s: %s misses its %.1f ns budget by %.3f ns" % (mode, role, name, budget, -slack))
                elif slack < 0 and "``%s``" % name not in summary:
                    problems.append("%s %s: %s misses by %.3f ns and the summary does not name it" % (mode, role, name, -slack))

for problem in problems:
    print("FAIL pinmap: %s" % problem)
print("pinmap: %d passed, %d failed" % (0 if problems else 1, 1 if problems else 0))
sys.exit(1 if problems else 0)
