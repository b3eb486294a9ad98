import argparse
import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as kdb
import odb

# The deck's order of layers. Each step adds one layer to the connectivity and takes that layer's ratio on the
# gate's net as connected so far.
STEPS = [
    ("Metal1", (8, 0), "m1"), ("Via1", (19, 0), "v1"), ("Metal2", (10, 0), "m2"), ("Via2", (29, 0), "v2"),
    ("Metal3", (30, 0), "m3"), ("Via3", (49, 0), "v3"), ("Metal4", (50, 0), "m4"), ("Via4", (66, 0), "v4"),
    ("Metal5", (67, 0), "m5"), ("TopVia1", (125, 0), "tv1"), ("TopMetal1", (126, 0), "tm1"),
    ("TopVia2", (133, 0), "tv2"), ("TopMetal2", (134, 0), "tm2"),
]
STEP_OF_LAYER = {name: index for index, (name, _, _) in enumerate(STEPS)}
METAL_STEPS = [index for index, (name, _, _) in enumerate(STEPS) if "Via" not in name]
VIA_STEPS = [index for index, (name, _, _) in enumerate(STEPS) if "Via" in name]
DIODE_AREA = 0.16  # the deck's has_diode threshold in um2
GRID = 5000  # bucket side in database units for the wire connectivity


# OpenROAD's Python prints a traceback for SystemExit, which buries the message, so the run ends here directly.
def fail(message):
    sys.stdout.flush()
    print(f"antenna_trace: {message}", file=sys.stderr, flush=True)
    os._exit(1)


# REPORT
def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report database at {path}")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} is not a report database ({error})")
    if root.tag != "report-database":
        fail(f"{path} is not a report database (root <{root.tag}>)")
    top = (root.findtext("top-cell") or "").strip()
    references = defaultdict(list)
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None:
            continue
        for ref in cell.iter("ref"):
            references[name].append((ref.findtext("parent"), kdb.DCplxTrans.from_s(ref.findtext("trans"))))

    # A marker in a cell below the top stands for a net that the cell closes on its own, in each of its placements.
    def placements(cell):
        if cell == top or not references[cell]:
            return [kdb.DCplxTrans()] if cell == top else []
        return [outer * inner for parent, inner in references[cell] for outer in placements(parent)]

    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or top).strip()
        shape = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = re.match(r"(polygon|box): \((.*)\)$", text)
            if found:
                points = [tuple(float(number) for number in point.split(",")) for point in found.group(2).split(";")]
                if found.group(1) == "box":
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                shape = points
                continue
            found = re.match(r"\[#?(\w+)\] float: (\S+)$", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        if shape is None:
            fail(f"{path}: marker of {category} without a polygon")
        where = placements(cell)
        if not where:
            fail(f"{path}: marker of {category} in cell {cell}, which no path joins to {top}")
        for trans in where:
            placed = tuple((round(point.x, 4), round(point.y, 4))
                           for point in (trans * kdb.DPoint(x, y) for x, y in shape))
            gate = gates.setdefault(placed, {"categories": [], "ratios": {}, "cell": None if cell == top else cell})
            gate["categories"].append(category)
            gate["ratios"].update(ratios)
    return gates


def deck_limits():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    rules = json.load(open(path))["drc_rules"]
    return float(rules["Ant_b"]), float(rules["Ant_d"])


# KIT LAYOUTS
class KitCells:
    def __init__(self, folders):
        self.files = []
        for folder in folders:
            self.files += sorted(glob.glob(os.path.join(folder, "*.gds")))
        self.layouts = {}
        self.cells = {}

    def find(self, name):
        if name in self.cells:
            return self.cells[name]
        named = [path for path in self.files if os.path.basename(path) == name + ".gds"]
        for path in named + [path for path in self.files if path not in named]:
            if path not in self.layouts:
                layout = kdb.Layout()
                layout.read(path)
                self.layouts[path] = layout
            layout = self.layouts[path]
            if layout.has_cell(name):
                if abs(layout.dbu - 0.001) > 1e-9:
                    fail(f"{path} has a grid of {layout.dbu} um, and the trace assumes the database's 0.001")
                self.cells[name] = CellNets(layout, layout.cell(name))
                return self.cells[name]
        fail(f"no kit layout holds the cell {name}")


# The cell alone, extracted once for each step as the deck connects it.
class CellNets:
    def __init__(self, layout, cell):
        self.layout = layout
        self.cell = cell
        present = [index for index, (_, (layer, datatype), _) in enumerate(STEPS)
                   if layout.find_layer(layer, datatype) is not None
                   and not cell.bbox_per_layer(layout.find_layer(layer, datatype)).empty()]
        self.top_step = max(present) if present else 0
        self.extracted = {}
        self.pin_nets = {}

    def extract(self, step):
        step = min(step, self.top_step)
        if step in self.extracted:
            return self.extracted[step]
        layout = self.layout
        l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, self.cell, []))

        def polygons(layer, datatype, name):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            return l2n.make_polygon_layer(index, name)

        activ = polygons(1, 0, "activ")
        gatpoly = polygons(5, 0, "gatpoly")
        contact = polygons(6, 0, "cont")
        nsd_block = polygons(7, 21, "nsd_block")
        psd = polygons(14, 0, "psd")
        # derived layers as in the deck
        gate = activ & gatpoly
        poly_on_field = gatpoly - activ
        junction = activ - gatpoly
        diode = (junction - (psd + nsd_block)) + (junction & psd)
        for region, name in ((gate, "gate"), (poly_on_field, "poly_on_field"), (diode, "diode")):
            l2n.register(region, name)
        for region in (poly_on_field, gate, contact, diode):
            l2n.connect(region)
        l2n.connect(poly_on_field, gate)
        l2n.connect(gate, contact)
        l2n.connect(poly_on_field, contact)
        l2n.connect(diode, contact)
        previous = contact
        layers = {}
        for index, (name, (layer, datatype), _) in enumerate(STEPS[:step + 1]):
            region = polygons(layer, datatype, name)
            l2n.connect(region)
            l2n.connect(previous, region)
            previous = region
            layers[index] = region
        l2n.extract_netlist()
        self.extracted[step] = (l2n, gate, diode, layers)
        return self.extracted[step]

    def net_values(self, l2n, net, gate, diode, layers, step):
        scale = self.layout.dbu ** 2
        layer = layers.get(step)
        return {
            "gate": l2n.shapes_of_net(net, gate, True).area() * scale,
            "diode": l2n.shapes_of_net(net, diode, True).area() * scale,
            "area": l2n.shapes_of_net(net, layer, True).area() * scale if layer is not None else 0.0,
        }

    # A net that a repeated sub-cell closes is the same circuit net in each placement, so the placement path belongs
    # to its identity.
    def probe(self, step, region, point):
        l2n = self.extract(step)[0]
        path = []
        net = l2n.probe_net(region, point, path)
        if net is None:
            return None, None, None
        return net, (tuple(circuit.id() for circuit in path), net.circuit().name, net.cluster_id), path

    # Pins are probed at a point of their own shape on their own layer, which the step must have reached.
    def pin_net(self, pin, step):
        cached = (pin.name, step)
        if cached not in self.pin_nets:
            found = (None, None, None)
            layers = self.extract(step)[3]
            for layer_step, point in pin.points:
                if layer_step in layers:
                    found = self.probe(step, layers[layer_step], point)
                    if found[0] is not None:
                        break
            self.pin_nets[cached] = found
        return self.pin_nets[cached]

    def gate_steps(self, point, pins):
        rows = []
        for step in range(len(STEPS)):
            l2n, gate, diode, layers = self.extract(step)
            net, key, _ = self.probe(step, gate, point)
            if net is None:
                return None
            values = self.net_values(l2n, net, gate, diode, layers, step)
            values["pins"] = self.pins_by_net(pins, step).get(key, [])
            rows.append(values)
        return rows

    def signal_pins(self, master):
        if not hasattr(self, "pins"):
            self.pins = [Pin(mterm) for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        return self.pins

    def pins_by_net(self, pins, step):
        cached = ("by net", step)
        if cached not in self.pin_nets:
            table = defaultdict(list)
            for pin in pins:
                key = self.pin_net(pin, step)[1]
                if key is not None:
                    table[key].append(pin)
            self.pin_nets[cached] = table
        return self.pin_nets[cached]

    def pin_steps(self, pin):
        rows = []
        for step in range(len(STEPS)):
            net = self.pin_net(pin, step)[0]
            if net is None:
                rows.append({"gate": 0.0, "diode": 0.0, "area": 0.0})
                continue
            l2n, gate, diode, layers = self.extract(step)
            rows.append(self.net_values(l2n, net, gate, diode, layers, step))
        return rows

    def gates_of_pin(self, pin):
        net, _, path = self.pin_net(pin, len(STEPS) - 1)
        if net is None:
            return []
        placement = kdb.DCplxTrans()
        for circuit in path:
            placement = placement * circuit.trans
        l2n, gate, _, _ = self.extract(len(STEPS) - 1)
        shapes = l2n.shapes_of_net(net, gate, True, placement.to_itrans(self.layout.dbu))
        return [polygon_point(polygon) for polygon in shapes.each()]


class Pin:
    def __init__(self, mterm):
        self.name = mterm.getName()
        self.mterm = mterm
        self.points = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in STEP_OF_LAYER:
                    self.points.append((STEP_OF_LAYER[layer.getName()],
                                        kdb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))


def polygon_point(polygon):
    center = polygon.bbox().center()
    if polygon.inside(center):
        return center
    for part in kdb.Region(polygon).decompose_trapezoids_to_region().each():
        return part.bbox().center()
    return center


# DATABASE
def instance_trans(inst):
    transform = inst.getTransform()

    def apply(x, y):
        point = odb.Point(x, y)
        transform.apply(point)
        return point.x(), point.y()

    origin = apply(0, 0)
    x_axis = apply(1000, 0)
    y_axis = apply(0, 1000)
    for rotation in range(4):
        for mirror in (False, True):
            trans = kdb.Trans(rotation, mirror, kdb.Vector(*origin))
            if (trans * kdb.Point(1000, 0) == kdb.Point(*x_axis) and trans * kdb.Point(0, 1000) == kdb.Point(*y_axis)):
                return trans
    fail(f"no orthogonal transformation for {inst.getName()}")


def term_key(iterm):
    return iterm.getInst().getName(), iterm.getMTerm().getName()


def antenna_lef(iterm):
    mterm = iterm.getMTerm()
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    diffusion = sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


class NetWires:
    def __init__(self, block, net):
        self.net = net
        self.nodes = []  # (step, box, iterm, kind)
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        x, y = item.getViaXY()
                        for box in via.getBoxes():
                            name = box.getTechLayer().getName()
                            if name in STEP_OF_LAYER:
                                step = STEP_OF_LAYER[name]
                                self.nodes.append((step, kdb.Box(box.xMin() + x, box.yMin() + y, box.xMax() + x,
                                                                 box.yMax() + y), None, "cut" if step in VIA_STEPS else "via"))
                    else:
                        name = item.getTechLayer().getName()
                        if name in STEP_OF_LAYER:
                            box = kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax())
                            self.nodes.append((STEP_OF_LAYER[name], box, None, "wire"))
            for step, box in patches(wire):
                self.nodes.append((step, box, None, "patch"))
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer is not None and layer.getName() in STEP_OF_LAYER:
                    self.nodes.append((STEP_OF_LAYER[layer.getName()],
                                       kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), iterm, "pin"))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in STEP_OF_LAYER:
                        self.nodes.append((STEP_OF_LAYER[layer.getName()],
                                           kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()), None, "port"))
        self.edges = self.touching()
        self.components = {}

    def touching(self):
        buckets = defaultdict(list)
        for index, (_, box, _, _) in enumerate(self.nodes):
            for column in range(box.left // GRID, box.right // GRID + 1):
                for row in range(box.bottom // GRID, box.top // GRID + 1):
                    buckets[(column, row)].append(index)
        edges = set()
        for members in buckets.values():
            for first in range(len(members)):
                for second in range(first + 1, len(members)):
                    a, b = members[first], members[second]
                    step_a, box_a = self.nodes[a][:2]
                    step_b, box_b = self.nodes[b][:2]
                    if abs(step_a - step_b) <= 1 and box_a.touches(box_b):
                        edges.add((min(a, b), max(a, b)))
        return sorted(edges, key=lambda edge: max(self.nodes[edge[0]][0], self.nodes[edge[1]][0]))

    # Union of the shapes on layers up to the step, as the deck connects them at that step.
    def component_of(self, step):
        if step in self.components:
            return self.components[step]
        parent = list(range(len(self.nodes)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for a, b in self.edges:
            if max(self.nodes[a][0], self.nodes[b][0]) > step:
                break
            parent[root(a)] = root(b)
        self.components[step] = [root(index) if self.nodes[index][0] <= step else None
                                 for index in range(len(self.nodes))]
        return self.components[step]

    def attached(self, step, iterms):
        roots = self.component_of(step)
        keys = {term_key(iterm) for iterm in iterms}
        wanted = {roots[index] for index, node in enumerate(self.nodes)
                  if node[2] is not None and term_key(node[2]) in keys and roots[index] is not None}
        return [index for index, root in enumerate(roots) if root is not None and root in wanted]

    def lengths(self, members=None):
        totals = defaultdict(float)
        for index in range(len(self.nodes)) if members is None else members:
            step, box, _, kind = self.nodes[index]
            if kind == "wire":
                totals[step] += max(box.width(), box.height()) - min(box.width(), box.height())
        return totals

    # Cuts of the next layer up that land on the members: where the wire leaves the step's layer.
    def exits(self, members, step):
        boxes = [self.nodes[index][1] for index in members if self.nodes[index][0] == step]
        found = []
        for cut_step, box, _, kind in self.nodes:
            if kind == "cut" and cut_step == step + 1 and any(box.touches(other) for other in boxes):
                found.append(box.center())
        return found


# The router's minimum-area patches (RECT) are left out by the path iterator, and the decoder cannot hand over their
# offsets from Python. They are read from the wire's raw data in step with the decoder, which gives layer and point.
def patches(wire):
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            if not raw:
                fail(f"wire of {wire.getNet().getName()}: more patches decoded than stored")
            index = raw.pop(0)
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            if layer is not None and point is not None and layer.getName() in STEP_OF_LAYER:
                found.append((STEP_OF_LAYER[layer.getName()],
                              kdb.Box(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
    return found


# TRACE
def wire_area(wires, members, step, dbu):
    wire = kdb.Region()
    pins = kdb.Region()
    for index in members:
        node_step, box, _, kind = wires.nodes[index]
        if node_step == step:
            (pins if kind == "pin" else wire).insert(box)
    return ((wire + pins).area() - pins.area()) / dbu ** 2


def trace_gate(block, kit, inst, point_um, dbu, wires_cache):
    master = inst.getMaster()
    cell = kit.find(master.getName())
    trans = instance_trans(inst)
    local = trans.inverted() * kdb.Point(round(point_um[0] * dbu), round(point_um[1] * dbu))
    inside = cell.gate_steps(local, cell.signal_pins(master))
    if inside is None:
        return None
    full = [pin.name for pin in inside[-1]["pins"]]
    nets = {}
    for name in full:
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            nets[iterm.getNet().getName()] = iterm.getNet()
    rows = []
    for step, values in enumerate(inside):
        row = {"step": step, "gate": values["gate"], "kit_area": values["area"], "chip_area": 0.0,
               "diode": values["diode"], "length": 0.0, "exits": []}
        by_net = defaultdict(list)
        for pin in values["pins"]:
            iterm = inst.findITerm(pin.name)
            if iterm is not None and iterm.getNet() is not None:
                by_net[iterm.getNet().getId()].append(iterm)
        # chip wires joined at this step
        seen = set()
        for net_id, targets in by_net.items():
            net = targets[0].getNet()
            target_keys = {term_key(iterm) for iterm in targets}
            if net_id not in wires_cache:
                wires_cache[net_id] = NetWires(block, net)
            wires = wires_cache[net_id]
            members = wires.attached(step, targets)
            row["chip_area"] += wire_area(wires, members, step, dbu)
            row["length"] += wires.lengths(members).get(step, 0.0) / dbu
            row["exits"] += [(point.x / dbu, point.y / dbu) for point in wires.exits(members, step)]
            # other pins on those wires
            for index in members:
                other = wires.nodes[index][2]
                if other is None or term_key(other) in target_keys or term_key(other) in seen:
                    continue
                seen.add(term_key(other))
                other_gate, other_diode = antenna_lef(other)
                if other.getInst().getMaster().isBlock():
                    other_values = kit.find(other.getInst().getMaster().getName()).pin_steps(Pin(other.getMTerm()))[step]
                    other_gate, other_diode = other_values["gate"], other_values["diode"]
                    row["kit_area"] += other_values["area"]
                row["gate"] += other_gate
                row["diode"] += other_diode
        row["internal"] = 0.0 if values["diode"] > DIODE_AREA or values["gate"] == 0 else values["area"] / values["gate"]
        row["ratio"] = 0.0 if row["diode"] > DIODE_AREA or row["gate"] == 0 else \
            (row["kit_area"] + row["chip_area"]) / row["gate"]
        rows.append(row)
    cumulate(rows)
    return {"inst": inst, "pins": full, "nets": nets, "rows": rows}


def cumulate(rows):
    for key, total_key in (("ratio", "sum"), ("internal", "internal_sum")):
        metal = via = 0.0
        for row in rows:
            if row["step"] in METAL_STEPS:
                metal += row[key]
                row[total_key] = metal
            else:
                via += row[key]
                row[total_key] = via


def worst(rows, key, limits):
    metal = max(row[key] for row in rows if row["step"] in METAL_STEPS)
    via = max(row[key] for row in rows if row["step"] in VIA_STEPS)
    return metal, via, metal >= limits[0] or via >= limits[1]


def net_summary(net, wires, dbu):
    drivers = []
    diodes = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({master})"
        if master.startswith("sg13g2_antenna"):
            diodes.append(iterm)
        elif iterm.isOutputSignal():
            drivers.append(name)
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            drivers.append(f"port {bterm.getName()}")
    lengths = wires.lengths()
    text = " ".join(f"{STEPS[step][2].upper()} {lengths[step] / dbu:.1f}" for step in sorted(lengths))
    return drivers, diodes, text


def join_step(wires, target_iterms, other):
    for step in range(len(STEPS)):
        members = wires.attached(step, target_iterms)
        if any(wires.nodes[index][2] is not None and term_key(wires.nodes[index][2]) == term_key(other)
               for index in members):
            return STEPS[step][0]
    return "nowhere"


# VERDICT
def deck_sum(ratios):
    metal = max((value for key, value in ratios.items() if key.startswith("sum_m") or key == "m1_ratio"), default=0.0)
    via = max((value for key, value in ratios.items() if key.startswith("sum_v")), default=0.0)
    return metal, via


def verdict(trace, limits):
    kit_metal, _, kit_over = worst(trace["rows"], "internal_sum", limits)
    metal, _, over = worst(trace["rows"], "sum", limits)
    if kit_over:
        return "kit layout", metal, kit_metal
    if over:
        return "chip routing", metal, kit_metal
    return "not reproduced", metal, kit_metal


# A diode beside the pin is taken to join on Metal2, which leaves only Metal1 unprotected.
def with_diode(trace):
    return sum(row["ratio"] for row in trace["rows"] if row["step"] in METAL_STEPS and row["step"] < STEP_OF_LAYER["Metal2"])


def first_diffusion(trace):
    for row in trace["rows"]:
        if row["diode"] > DIODE_AREA:
            return STEPS[row["step"]][0]
    return "none"


# OUTPUT
def print_traces(traces, block, dbu, wires_cache, limits):
    print(f"{'gate at um':>21} {'n':>2} {'deck':>6} {'model':>6} {'kit':>5}  {'instance':28} {'pin':14} {'net':32} "
          f"{'wire um by layer':40} {'diode':10} {'diff at':9} verdict")
    failures = 0
    repairs = []
    for x, y, gate, trace in traces:
        deck_metal, _ = deck_sum(gate["ratios"])
        count = len(gate["categories"])
        if trace is None:
            failures += 1
            print(f"{x:9.3f},{y:10.3f} {count:2d} {deck_metal:6.1f} {'-':>6} {'-':>5}  no gate of a placed cell here")
            continue
        call, metal, kit_metal = verdict(trace, limits)
        if call == "not reproduced":
            failures += 1
        inst = trace["inst"]
        wire_text = diode_text = "-"
        if trace["nets"]:
            net = trace["nets"][sorted(trace["nets"])[0]]
            wires = wires_cache.setdefault(net.getId(), NetWires(block, net))
            _, diodes, wire_text = net_summary(net, wires, dbu)
            targets = [inst.findITerm(name) for name in trace["pins"]]
            diode_text = ",".join(join_step(wires, targets, iterm) for iterm in diodes) or "none"
        if call == "chip routing":
            repairs += [(inst.getName(), pin, ",".join(sorted(trace["nets"])), metal) for pin in trace["pins"]]
        print(f"{x:9.3f},{y:10.3f} {count:2d} {deck_metal:6.1f} {metal:6.1f} {kit_metal:5.1f}  {inst.getName():28} "
              f"{','.join(trace['pins']) or '-':14} {','.join(sorted(trace['nets'])) or '-':32} {wire_text:40} "
              f"{diode_text:10} {first_diffusion(trace):9} {call}")
    for x, y, gate, trace in traces:
        if trace is not None:
            print_details(x, y, gate, trace, block, dbu, wires_cache)
    if repairs:
        print("\nRepair lines (a diode beside each pin):")
        for inst, pin, net, metal in sorted(set(repairs), key=lambda repair: -repair[3]):
            print(f"# {net}: cumulative ratio {metal:.1f}\n{inst} {pin}")
    return failures


def print_details(x, y, gate, trace, block, dbu, wires_cache):
    inst = trace["inst"]
    categories = sorted(set(gate["categories"]), key=lambda name: STEP_OF_LAYER.get(name.split("_", 1)[-1], 99))
    print(f"\n{inst.getName()} ({inst.getMaster().getName()}), gate at {x:.3f}, {y:.3f} um, pin "
          f"{','.join(trace['pins']) or '-'}" + (f"; markers {' '.join(categories)}" if categories else ""))
    if gate.get("cell"):
        print(f"  reported in cell {gate['cell']}")
    for name in sorted(trace["nets"]):
        net = trace["nets"][name]
        wires = wires_cache.setdefault(net.getId(), NetWires(block, net))
        drivers, _, lengths = net_summary(net, wires, dbu)
        print(f"  net {name}: driven by {', '.join(drivers) or 'nothing'}; wire {lengths} um")
        targets = [inst.findITerm(pin) for pin in trace["pins"]]
        target_keys = {term_key(target) for target in targets}
        for iterm in net.getITerms():
            if term_key(iterm) in target_keys:
                continue
            master = iterm.getInst().getMaster().getName()
            kind = "diode" if master.startswith("sg13g2_antenna") else ("driver" if iterm.isOutputSignal() else "load")
            print(f"    {kind:6} {iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({master}) joins the pin's "
                  f"wire at {join_step(wires, targets, iterm)}")
    print(f"  {'step':10} {'gate um2':>9} {'kit um2':>9} {'chip um2':>9} {'chip um':>8} {'diff um2':>9} {'ratio':>8} "
          f"{'sum':>8} {'deck':>8} {'deck sum':>8}  up at")
    for row in trace["rows"]:
        name, _, key = STEPS[row["step"]]
        deck = gate["ratios"].get(f"{key}_ratio")
        deck_total = gate["ratios"].get(deck_key(row["step"]))
        exits = " ".join(f"({ex:.2f}, {ey:.2f})" for ex, ey in row["exits"][:3])
        if len(row["exits"]) > 3:
            exits += f" and {len(row['exits']) - 3} more"
        print(f"  {name:10} {row['gate']:9.4f} {row['kit_area']:9.3f} {row['chip_area']:9.3f} {row['length']:8.1f} "
              f"{row['diode']:9.3f} {row['ratio']:8.2f} {row['sum']:8.2f} {fmt(deck):>8} {fmt(deck_total):>8}  {exits}")
    print(f"  kit layout alone {worst(trace['rows'], 'internal_sum', (0, 0))[0]:.2f}; "
          f"a diode joined on Metal2 would leave {with_diode(trace):.2f}")


def deck_key(step):
    key = STEPS[step][2]
    if step == 0:
        return "m1_ratio"
    if step == VIA_STEPS[0]:
        return "sum_v1"
    return f"sum_{'m1' if step in METAL_STEPS else 'v1'}_{key}"


def fmt(value):
    return "-" if value is None else f"{value:.2f}"


# PREDICTION
def predict(block, kit, source, floor, dbu, wires_cache, limits, details):
    pairs = []
    if source == "macros":
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        pairs.append((inst, iterm.getMTerm()))
    else:
        if not os.path.isfile(source):
            fail(f"no pin list at {source}")
        for line in open(source):
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, pin = line.split()
            inst = block.findInst(name)
            if inst is None or inst.getMaster().findMTerm(pin) is None:
                fail(f"{name} {pin} is not in the database")
            pairs.append((inst, inst.getMaster().findMTerm(pin)))
    if not pairs:
        fail("no pins to predict")
    results = []
    for inst, mterm in pairs:
        cell = kit.find(inst.getMaster().getName())
        trans = instance_trans(inst)
        for local in cell.gates_of_pin(Pin(mterm)):
            chip = trans * local
            trace = trace_gate(block, kit, inst, (chip.x / dbu, chip.y / dbu), dbu, wires_cache)
            if trace is None:
                fail(f"{inst.getName()} {mterm.getName()}: the kit layout's gate at {chip.x / dbu:.3f}, "
                     f"{chip.y / dbu:.3f} um is not found again")
            metal, via, _ = worst(trace["rows"], "sum", limits)
            results.append((metal, via, inst, mterm.getName(), chip, trace))
    print(f"antenna_trace: {len(pairs)} pins, {len(results)} gates predicted")
    shown = [result for result in results if result[0] >= floor or result[1] >= limits[1]]
    for metal, via, inst, pin, chip, trace in sorted(shown, key=lambda result: -result[0]):
        net = ",".join(sorted(trace["nets"]))
        print(f"  {metal:7.1f} {via:6.2f}  {inst.getName():32} {pin:16} {net:34} gate at "
              f"{chip.x / dbu:.3f}, {chip.y / dbu:.3f}")
        if details:
            print_details(chip.x / dbu, chip.y / dbu, {"categories": [], "ratios": {}}, trace, block, dbu, wires_cache)


# MAIN
def find_instance(block, x, y, dbu):
    point = (round(x * dbu), round(y * dbu))
    found = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax():
            found.append(inst)
    found.sort(key=lambda inst: (not inst.getMaster().isBlock(), inst.getName()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Trace the stricter antenna deck's gates to pins, nets and wires.")
    parser.add_argument("report", nargs="?", help="antenna.lyrdb of scripts/antenna_strict.sh")
    parser.add_argument("database", help="routed database (.odb) of the same layout")
    parser.add_argument("--predict", metavar="PINS",
                        help="no report: a file of 'INSTANCE PIN' lines, or 'macros' for every macro input")
    parser.add_argument("--floor", type=float, default=150.0, help="lowest metal ratio printed with --predict")
    parser.add_argument("--kit", action="append", help="folder of kit GDS files (default: the kit's cells, I/O and SRAM)")
    parser.add_argument("--details", action="store_true", help="with --predict, print every step of each gate shown")
    args = parser.parse_args()
    if args.predict is None and args.report is None:
        fail("give the report database, or --predict")
    if args.predict is not None and args.report is not None:
        fail("--predict takes no report database")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    markers = read_report(args.report) if args.report else None
    if not os.path.isfile(args.database):
        fail(f"no database at {args.database}")
    limits = deck_limits()
    reference = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    kit = KitCells(args.kit or [os.path.join(reference, library, "gds")
                               for library in ("sg13g2_stdcell", "sg13g2_io", "sg13g2_sram")])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    wires_cache = {}

    if markers is None:
        predict(block, kit, args.predict, args.floor, dbu, wires_cache, limits, args.details)
        return
    print(f"antenna_trace: {sum(len(gate['categories']) for gate in markers.values())} markers on "
          f"{len(markers)} gates in {args.report}")
    # markers to gates
    traces = []
    for shape, gate in sorted(markers.items(), key=lambda entry: -deck_sum(entry[1]["ratios"])[0]):
        polygon = kdb.Polygon([kdb.Point(round(x * dbu), round(y * dbu)) for x, y in shape])
        center = polygon_point(polygon)
        point = (center.x / dbu, center.y / dbu)
        trace = None
        for inst in find_instance(block, *point, dbu):
            trace = trace_gate(block, kit, inst, point, dbu, wires_cache)
            if trace is not None:
                break
        traces.append((shape[0][0], shape[0][1], gate, trace))
    failures = print_traces(traces, block, dbu, wires_cache, limits)
    if failures:
        fail(f"{failures} of {len(traces)} gates not traced to a pin whose wires explain the ratio")


if __name__ == "__main__":
    main()
