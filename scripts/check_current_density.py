import argparse
import glob
import json
import os
import re
import subprocess
import sys

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
SAMPLES = (0.25, 0.5, 0.75)
SEARCH = 50.0  # um either side of a wire, which caps the width that is measured
GRID = 20.0  # um


# TECHNOLOGY LEF
def read_lef(path):
    layers = []
    layer = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and layer is None and len(words) == 2:
            layer = {"name": words[1], "type": None, "width": None, "limit": None}
        elif layer is not None and words[0] == "END" and len(words) >= 2 and words[1] == layer["name"]:
            layers.append(layer)
            layer = None
        elif layer is not None and words[0] == "TYPE":
            layer["type"] = words[1]
        elif layer is not None and re.match(r"^\s*WIDTH\s+[0-9.]+\s*;", line):
            layer["width"] = float(words[1])
        elif layer is not None and words[0] == "DCCURRENTDENSITY":
            found = re.match(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not found:
                raise ValueError(f"{path}: {layer['name']} has a DCCURRENTDENSITY form this check does not read")
            layer["limit"] = float(found.group(1))
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def cut_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        return None
    first, last = sorted((names.index(lower), names.index(upper)))
    between = layers[first + 1:last]
    if [layer["type"] for layer in between] != ["CUT"]:
        return None
    return between[0]


# SEGMENTS
def read_segments(path, layers):
    by_name = {layer["name"]: layer for layer in layers}
    segments = []
    errors = []
    with open(path) as file:
        header = file.readline().strip()
        if header != HEADER:
            errors.append(f"{path}:1: unexpected header '{header}'")
            return segments, errors
        for number, line in enumerate(file, start=2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields")
                lower, upper = fields[0], fields[3]
                points = [float(value) for value in (fields[1], fields[2], fields[4], fields[5])]
                current = float(fields[6])
            except ValueError as error:
                errors.append(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
                continue
            if lower == upper:
                layer = by_name.get(lower)
                if layer is None or layer["type"] != "ROUTING":
                    errors.append(f"{path}:{number}: {lower} is no routing layer of the LEF")
                    continue
                kind = "wire"
            else:
                layer = cut_between(layers, lower, upper)
                if layer is None:
                    errors.append(f"{path}:{number}: no single cut layer between {lower} and {upper}")
                    continue
                kind = "via"
            if layer["limit"] is None:
                errors.append(f"{path}:{number}: {layer['name']} has no DCCURRENTDENSITY in the LEF")
                continue
            segments.append({"line": number, "kind": kind, "layer": layer["name"], "ends": (lower, upper),
                             "points": points, "current": current})
    return segments, errors


# DATABASE MEASUREMENT
# Runs inside openroad -python. Wires are measured across the merged metal of the net (its special wires, via
# enclosures and pins) at points along the segment, and the narrowest cross-section is taken. A via counts the cuts
# that the drop analysis lumps at its node, which are those within half the node pitch of either end.
def rect_of(odb, box, transform=None):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    if transform is not None:
        transform.apply(low)
        transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def measure(request_path, result_path):
    import odb

    request = json.load(open(request_path))
    database = odb.dbDatabase.create()
    odb.read_db(database, request["odb"])
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    node_pitch = {}
    for layer in tech.getLayers():
        if layer.getRoutingLevel() != 0:
            node_pitch[layer.getName()] = min(10.0, 10.0 * max(1, layer.getPitch()) / dbu)

    results = {}
    for net_name, wanted in request["nets"].items():
        net = block.findNet(net_name)
        if net is None:
            results[net_name] = {"error": f"{net_name} is not in {request['odb']}"}
            continue
        wire_layers = {segment[0] for segment in wanted["wires"]}
        metal = {layer: [] for layer in wire_layers}
        groups = {}

        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    name = box.getTechLayer().getName()
                    if name in metal:
                        metal[name].append(rect_of(odb, box))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                cuts = []
                routing = []
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    rect = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                    if layer.getType() == "CUT":
                        cut_layer = layer.getName()
                        cuts.append(rect)
                    else:
                        routing.append(layer.getName())
                        if layer.getName() in metal:
                            metal[layer.getName()].append(rect)
                if not cuts or not routing:
                    continue
                pitch = min(node_pitch[name] for name in routing) * dbu
                extent = max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                if extent < pitch:
                    groups.setdefault(cut_layer, []).append((x, y, len(cuts)))
                else:
                    for rect in cuts:
                        groups.setdefault(cut_layer, []).append(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, 1))

        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in metal:
                        metal[box.getTechLayer().getName()].append(rect_of(odb, box))
        pin_shapes = {}
        for terminal in net.getITerms() if wire_layers else []:
            master_term = terminal.getMTerm()
            key = (master_term.getMaster().getName(), master_term.getName())
            if key not in pin_shapes:
                pin_shapes[key] = [(box.getTechLayer().getName(), box)
                                   for pin in master_term.getMPins() for box in pin.getGeometry()
                                   if box.getTechLayer() is not None and box.getTechLayer().getName() in metal]
            if pin_shapes[key]:
                transform = terminal.getInst().getTransform()
                for name, box in pin_shapes[key]:
                    metal[name].append(rect_of(odb, box, transform))

        grids = {layer: build_grid(rects, GRID * dbu) for layer, rects in metal.items()}
        widths = []
        for layer, x0, y0, x1, y1 in wanted["wires"]:
            widths.append(wire_width(grids[layer], [value * dbu for value in (x0, y0, x1, y1)], dbu))
        cut_counts = []
        for cut_layer, lower, upper, x0, y0, x1, y1 in wanted["vias"]:
            radius = min(node_pitch[lower], node_pitch[upper]) * dbu / 2
            count = 0
            for x, y, cuts in groups.get(cut_layer, []):
                for px, py in ((x0 * dbu, y0 * dbu), (x1 * dbu, y1 * dbu)):
                    if abs(x - px) <= radius and abs(y - py) <= radius:
                        count += cuts
                        break
            cut_counts.append(count)
        results[net_name] = {"widths": widths, "cuts": cut_counts}

    json.dump(results, open(result_path, "w"))


def build_grid(rects, cell):
    grid = {"cell": cell, "cells": {}}
    for rect in rects:
        for column in range(int(rect[0] // cell), int(rect[2] // cell) + 1):
            for row in range(int(rect[1] // cell), int(rect[3] // cell) + 1):
                grid["cells"].setdefault((column, row), []).append(rect)
    return grid


# Length of the merged metal through the point, across the wire and no further than SEARCH either side
def cross_section(grid, x, y, across_y, dbu):
    cell = grid["cell"]
    reach = SEARCH * dbu
    found = set()
    if across_y:
        column = int(x // cell)
        for row in range(int((y - reach) // cell), int((y + reach) // cell) + 1):
            found.update(rect for rect in grid["cells"].get((column, row), ()) if rect[0] <= x <= rect[2])
        spans = sorted((rect[1], rect[3]) for rect in found)
        centre = y
    else:
        row = int(y // cell)
        for column in range(int((x - reach) // cell), int((x + reach) // cell) + 1):
            found.update(rect for rect in grid["cells"].get((column, row), ()) if rect[1] <= y <= rect[3])
        spans = sorted((rect[0], rect[2]) for rect in found)
        centre = x
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    for low, high in merged:
        if low <= centre <= high:
            return (min(high, centre + reach) - max(low, centre - reach)) / dbu
    return 0.0


def wire_width(grid, points, dbu):
    x0, y0, x1, y1 = points
    across_y = abs(x1 - x0) > abs(y1 - y0)
    widths = []
    for share in SAMPLES:
        width = cross_section(grid, x0 + share * (x1 - x0), y0 + share * (y1 - y0), across_y, dbu)
        if width > 0:
            widths.append(width)
    return min(widths) if widths else 0.0


# REPORT
def ratio(segment):
    if segment["size"] <= 0:
        return float("inf")
    return segment["current"] * 1e3 / (segment["limit"] * segment["size"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", nargs="?", help="the drop analysis folder with NET.current.csv")
    parser.add_argument("lef", nargs="?", help="the technology LEF")
    parser.add_argument("--odb", help="the database the drop analysis read, to measure widths and cuts")
    parser.add_argument("--work", default=".", help="folder for the measurement files")
    parser.add_argument("--measure", nargs=2, metavar=("REQUEST", "RESULT"), help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.measure:
        measure(*args.measure)
        return 0

    if not args.ir or not args.lef:
        parser.error("the drop analysis folder and the technology LEF are needed")
    for path in (args.ir, args.lef):
        if not os.path.exists(path):
            print(f"FAIL current density: {path} does not exist")
            return 1
    layers = read_lef(args.lef)
    files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
    if not files:
        print(f"FAIL current density: no *.current.csv in {args.ir}")
        return 1

    # Every wire is first held to its layer's minimum width and every via to one cut. Only the segments over the
    # limit on those terms are measured in the database.
    errors = []
    nets = {}
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        segments, file_errors = read_segments(path, layers)
        errors += file_errors
        if not segments and not file_errors:
            errors.append(f"{path}: no segments")
        by_name = {layer["name"]: layer for layer in layers}
        for segment in segments:
            layer = by_name[segment["layer"]]
            segment["limit"] = layer["limit"]
            segment["size"] = layer["width"] if segment["kind"] == "wire" else 1
            if segment["size"] is None:
                errors.append(f"{path}:{segment['line']}: {layer['name']} has no WIDTH in the LEF")
                segment["size"] = 0.0
        nets[net] = segments

    # A wire over the limit even at the widest cross-section that is measured needs no database.
    candidates = {}
    for net, segments in nets.items():
        for segment in segments:
            if ratio(segment) <= 1.0:
                continue
            widest = dict(segment, size=2 * SEARCH)
            if segment["kind"] == "wire" and ratio(widest) > 1.0:
                segment["size"] = 2 * SEARCH
                segment["widest"] = True
            else:
                candidates.setdefault(net, []).append(segment)
    measured = sum(len(segments) for segments in candidates.values())
    if measured:
        errors += measure_candidates(candidates, args)

    failed = bool(errors)
    for message in errors[:20]:
        print(f"ERROR {message}")
    if len(errors) > 20:
        print(f"ERROR ... {len(errors) - 20} more")
    print(f"limits from {args.lef}: mA per um of width for wires, mA per cut for vias")
    print("Wires are taken at the layer's minimum width and vias as one cut, unless measured in the database.")
    print(f"{measured} segments over the limit on those terms were measured")
    worst_measured = max((segment for segments in candidates.values() for segment in segments), key=ratio,
                         default=None)
    if worst_measured:
        print(f"worst measured: {worst_measured['layer']} line {worst_measured['line']}, "
              f"{worst_measured['current'] * 1e3:.4f} mA on {worst_measured['size']:g} "
              f"{'um' if worst_measured['kind'] == 'wire' else 'cuts'}, ratio {ratio(worst_measured):.3f}")
    print(f"{'net':6} {'layer':10} {'segments':>9} {'worst':>7} {'over':>6}  worst segment")
    for net, segments in nets.items():
        by_layer = {}
        for segment in segments:
            by_layer.setdefault(segment["layer"], []).append(segment)
        for layer in [layer["name"] for layer in layers if layer["name"] in by_layer]:
            group = by_layer[layer]
            worst = max(group, key=ratio)
            over = sum(1 for segment in group if ratio(segment) > 1.0)
            failed |= over > 0
            lower, upper = worst["ends"]
            x0, y0, x1, y1 = worst["points"]
            unit = "um" if worst["kind"] == "wire" else "cuts"
            size = f"{worst['size']:g} {unit}" + (" measured" if worst.get("measured") else "") \
                + (", the widest measured" if worst.get("widest") else "")
            print(f"{net:6} {layer:10} {len(group):9d} {ratio(worst):7.3f} {over:6d}  line {worst['line']} "
                  f"{lower} ({x0:.3f}, {y0:.3f}) {upper} ({x1:.3f}, {y1:.3f}) {worst['current'] * 1e3:.4f} mA, {size}")

    print("FAIL current density" if failed else "PASS current density")
    return 1 if failed else 0


def measure_candidates(candidates, args):
    if not args.odb or not os.path.isfile(args.odb):
        return [f"{sum(map(len, candidates.values()))} segments are over the limit at minimum width or one cut, and "
                f"there is no database ({args.odb}) to measure them"]
    os.makedirs(args.work, exist_ok=True)
    request_path = os.path.join(args.work, "current_density_request.json")
    result_path = os.path.join(args.work, "current_density_result.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    request = {"odb": os.path.abspath(args.odb), "nets": {}}
    for net, segments in candidates.items():
        wires = [[segment["layer"], *segment["points"]] for segment in segments if segment["kind"] == "wire"]
        vias = [[segment["layer"], *segment["ends"], *segment["points"]] for segment in segments
                if segment["kind"] == "via"]
        request["nets"][net] = {"wires": wires, "vias": vias}
    json.dump(request, open(request_path, "w"))
    command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__),
               "--measure", request_path, result_path]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"database measurement did not run: {error}"]
    if run.returncode != 0 or not os.path.isfile(result_path):
        return [f"database measurement failed ({run.returncode}): {run.stderr.strip()[-500:]}"]

    errors = []
    results = json.load(open(result_path))
    for net, segments in candidates.items():
        result = results.get(net, {"error": f"no result for {net}"})
        if "error" in result:
            errors.append(result["error"])
            continue
        wires = iter(result["widths"])
        vias = iter(result["cuts"])
        for segment in segments:
            size = next(wires) if segment["kind"] == "wire" else next(vias)
            if size <= 0:
                errors.append(f"{net} line {segment['line']}: no {segment['layer']} "
                              f"{'metal' if segment['kind'] == 'wire' else 'cut'} found at the segment")
            segment["size"] = size
            segment["measured"] = True
    return errors


if __name__ == "__main__":
    sys.exit(main())
