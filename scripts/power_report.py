#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
SUPPLY_PINS = {"VDD": "vdd", "VSS": "vss"}
PIXEL = 8.0  # um per pixel of the drop maps
SOUTH_BAND = 600.0  # um above the die's south edge that counts as the south edge's region


# LAYOUT
def read_def(path):
    units = None
    die = None
    pads = {}
    macros = {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("- u_pad_") or " RM_IHPSG13_" in line:
                found = re.match(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(1).startswith("u_pad_"):
                    pads[found.group(1)] = {"cell": found.group(2), "x": float(found.group(3)),
                                            "y": float(found.group(4))}
                elif found:
                    macros[found.group(1)] = found.group(2)
            elif line.startswith("PINS") or line.startswith("NETS"):
                break
    if units is None or die is None or not pads:
        raise ValueError(f"{path}: no units, die area or pads")
    scale = 1.0 / units
    for pad in pads.values():
        pad["x"] *= scale
        pad["y"] *= scale
    return [value * scale for value in die], pads, units


def read_sources(path, units):
    text = open(path).read()
    found = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not found:
        raise ValueError(f"{path}: no sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found.group(1))
    if not boxes:
        raise ValueError(f"{path}: no source boxes")
    return [(layer, *[float(value) / units for value in numbers]) for layer, *numbers in boxes]


# LEF
def read_lef_layers(path):
    layers = {}
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            layers[layer] = {}
        elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "DCCURRENTDENSITY":
            layers[layer]["limit"] = float(words[2])
        elif layer and words[0] == "WIDTH" and "width" not in layers[layer]:
            layers[layer]["width"] = float(words[1])
    return layers


# The supply pin's strip at the bond pad edge (y = 0 of the cell) carries all of the pad's current.
def pad_strip(path, cell, pin):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (cell, cell), text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no macro {cell}")
    body = re.search(r"^\s*PIN %s\b(.*?)^\s*END %s\b" % (pin, pin), macro.group(1), re.M | re.S)
    if not body:
        raise ValueError(f"{path}: {cell} has no pin {pin}")
    strip = {}
    layer = None
    for line in body.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if min(y0, y1) == 0.0:
                strip[layer] = max(strip.get(layer, 0.0), abs(x1 - x0))
    if not strip:
        raise ValueError(f"{path}: {cell}/{pin} has no shape at the bond edge")
    return strip


# DROP
def read_drop(path, rail, volts):
    points = []
    with open(path) as file:
        header = file.readline().strip().split(",")
        if header[-3:] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                x, y, voltage = float(fields[-3]), float(fields[-2]), float(fields[-1])
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            drop = volts - voltage if rail == "VDD" else voltage
            points.append((x, y, drop, fields[0]))
    if not points:
        raise ValueError(f"{path}: no points")
    return points


def read_segments(path):
    segments = []
    with open(path) as file:
        file.readline()
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                segments.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                                 float(fields[5]), float(fields[6])))
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return segments


def inside(box, x, y):
    return box[1] <= x <= box[3] and box[2] <= y <= box[4]


def source_currents(segments, sources):
    currents = [0.0] * len(sources)
    for segment in segments:
        for index, box in enumerate(sources):
            first = inside(box, segment[1], segment[2])
            second = inside(box, segment[4], segment[5])
            if first != second:
                currents[index] += abs(segment[6])
    return currents


# PICTURE
STOPS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
         (1.0, (253, 231, 37))]
FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "m": ["00000", "11110", "10101", "10101", "10101"],
    "V": ["101", "101", "101", "101", "010"], " ": ["000", "000", "000", "000", "000"],
    "R": ["110", "101", "110", "101", "101"], "S": ["011", "100", "010", "001", "110"],
    "D": ["110", "101", "101", "101", "110"], "B": ["110", "101", "110", "101", "110"],
    "A": ["010", "101", "111", "101", "101"], "C": ["011", "100", "100", "100", "011"],
    "E": ["111", "100", "110", "100", "111"],
}


def colour(share):
    share = min(1.0, max(0.0, share))
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return STOPS[-1][1]


def text(image, x, y, string, ink, size=2):
    for character in string:
        for row, bits in enumerate(FONT[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            put(image, x + column * size + dx, y + row * size + dy, ink)
        x += (len(FONT[character][0]) + 1) * size


def put(image, x, y, ink):
    if 0 <= y < len(image) and 0 <= x < len(image[0]):
        image[y][x] = ink


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def drop_map(path, points, die, pads, rail, run):
    columns = int((die[2] - die[0]) / PIXEL) + 1
    rows = int((die[3] - die[1]) / PIXEL) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = int((x - die[0]) / PIXEL)
        row = rows - 1 - int((y - die[1]) / PIXEL)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    top = max(drop for _, _, drop, _ in points)
    margin, bar = 6, 14
    label = "%.2f mV" % (top * 1e3)
    width = margin + columns + margin + bar + 4 + 2 * sum(len(FONT[character][0]) + 1 for character in label) + margin
    height = margin + rows + margin
    paper, field, ink = (255, 255, 255), (215, 215, 215), (0, 0, 0)
    image = [[paper] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            value = worst[row][column]
            image[margin + row][margin + column] = field if value is None else colour(value / top)
    for name, pad in pads.items():
        if pad["cell"] != SUPPLY_CELLS[rail]:
            continue
        # A pad's origin is a corner of its 80 x 180 um outline, whichever its orientation.
        column = margin + int((pad["x"] - die[0]) / PIXEL)
        row = margin + rows - 1 - int((pad["y"] - die[1]) / PIXEL)
        horizontal = pad["y"] < die[1] + 400 or pad["y"] > die[3] - 400
        span_x, span_y = (int(80 / PIXEL), int(180 / PIXEL)) if horizontal else (int(180 / PIXEL), int(80 / PIXEL))
        for dx in range(span_x + 1):
            for dy in range(span_y + 1):
                if dx in (0, span_x) or dy in (0, span_y):
                    put(image, column + dx, row - dy, ink)
    left = margin + columns + margin
    for row in range(rows):
        shade = colour(1.0 - row / (rows - 1))
        for column in range(bar):
            image[margin + row][left + column] = shade
    text(image, left + bar + 4, margin, label, ink)
    text(image, left + bar + 4, margin + rows - 10, "0", ink)
    text(image, left + bar + 4, margin + rows // 2, "%s %s" % (run.upper(), rail), ink)
    write_png(path, image)
    return os.path.getsize(path)


# POWER
def unit_power(path):
    units = collections.Counter()
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            found = re.match(r"^u_core\.(\w+)", row["instance"])
            units[found.group(1) if found else None] += float(row["total_w"])
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="the sign-off run's output folder")
    parser.add_argument("--run", required=True, help="the run's name, such as R4")
    parser.add_argument("--pictures", required=True, help="folder for the drop maps")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--io-lef", required=True)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.signoff_out, "report.json")))
    figures = report["figures"]
    die, pads, units = read_def(os.path.join(args.signoff_out, "layout", "final.def"))
    layers = read_lef_layers(args.tech_lef)
    volts = float(re.search(r'set ::so::volts "([0-9.]+)"',
                            open(os.path.join(args.signoff_out, "ir", "VDD.tcl")).read()).group(1))
    print(f"run {args.run}, sign-off output {args.signoff_out}")

    # POWER BY GROUP
    print(f"power {figures['power_mw']:.2f} mW over a workload of {figures['workload_ns'] / 1e6:.3f} ms")
    for group in ("clock", "sequential", "combinational", "macro", "pad", "internal", "switching", "leakage"):
        print(f"  {group:14} {figures[group + '_power_mw']:8.3f} mW")
    units_power = unit_power(os.path.join(args.signoff_out, "power", "instances.tsv"))
    for unit, watts in units_power.most_common():
        print(f"  unit {unit or '(no hierarchy)':24} {watts * 1e3:8.3f} mW")

    # PAD LIMIT
    strips = {}
    for rail in RAILS:
        strip = pad_strip(args.io_lef, SUPPLY_CELLS[rail], SUPPLY_PINS[rail])
        strips[rail] = strip
        parts = ", ".join(f"{layer} {width:g} um x {layers[layer]['limit']:g} = {width * layers[layer]['limit']:.0f} mA"
                          for layer, width in strip.items())
        print(f"{SUPPLY_CELLS[rail]} bond-edge strip: {parts}")

    # RAILS
    for rail in RAILS:
        ir = os.path.join(args.signoff_out, "ir")
        points = read_drop(os.path.join(ir, f"{rail}.voltage.csv"), rail, volts)
        worst = max(points, key=lambda point: point[2])
        south = [point for point in points if point[1] < die[1] + SOUTH_BAND]
        north = [point for point in points if point[1] > die[3] - SOUTH_BAND]
        worst_south = max(south, key=lambda point: point[2])
        worst_north = max(north, key=lambda point: point[2])
        print(f"{rail}: worst drop {worst[2] * 1e3:.2f} mV ({worst[2] / volts * 100:.3f}% of {volts:g} V) at "
              f"{worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}); within {SOUTH_BAND:g} um of the south edge "
              f"{worst_south[2] * 1e3:.2f} mV at {worst_south[3]} ({worst_south[0]:.1f}, {worst_south[1]:.1f}); "
              f"of the north edge {worst_north[2] * 1e3:.2f} mV")
        picture = os.path.join(args.pictures, f"power_{args.run.lower()}_{rail.lower()}_drop.png")
        size = drop_map(picture, points, die, pads, rail, args.run)
        print(f"{rail}: drop map {picture}, {size} bytes")

        segments = read_segments(os.path.join(ir, f"{rail}.current.csv"))
        sources = read_sources(os.path.join(ir, f"{rail}.tcl"), units)
        currents = source_currents(segments, sources)
        total = sum(currents)
        print(f"{rail}: {len(sources)} pads carry {total * 1e3:.2f} mA in all")
        strip = strips[rail]
        for box, current in zip(sources, currents):
            centre = ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)
            name = min((name for name, pad in pads.items() if pad["cell"] == SUPPLY_CELLS[rail]),
                       key=lambda name: distance(pads[name], centre, die))
            top = max(strip, key=lambda layer: layers[layer]["limit"])
            weakest = min(strip, key=lambda layer: layers[layer]["limit"] * strip[layer])
            print(f"  {name:14} at ({centre[0]:7.1f}, {centre[1]:7.1f}) {current * 1e3:7.3f} mA, "
                  f"{current * 1e3 / (strip[top] * layers[top]['limit']) * 100:.2f}% of {top} alone, "
                  f"{current * 1e3 / (strip[weakest] * layers[weakest]['limit']) * 100:.2f}% of {weakest} alone")

        # The core ring along the south edge takes the south side's current to and from the pads.
        ring = [segment for segment in segments if segment[0] == segment[3] and segment[0].startswith("TopMetal")
                and max(segment[2], segment[5]) < die[1] + 400 and segment[2] == segment[5]]
        if ring:
            heaviest = max(ring, key=lambda segment: abs(segment[6]))
            print(f"{rail}: heaviest horizontal top-metal segment below y = {die[1] + 400:g} um: {heaviest[0]} "
                  f"({heaviest[1]:.1f}, {heaviest[2]:.1f}) to ({heaviest[4]:.1f}, {heaviest[5]:.1f}), "
                  f"{abs(heaviest[6]) * 1e3:.3f} mA")
    return 0


def distance(pad, centre, die):
    horizontal = pad["y"] < die[1] + 400 or pad["y"] > die[3] - 400
    width, height = (80, 180) if horizontal else (180, 80)
    return abs(pad["x"] + width / 2 - centre[0]) + abs(pad["y"] + height / 2 - centre[1])


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power report: {error}")
        sys.exit(1)
