import collections
import os
import random
import re
import subprocess
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_netlist import (TIES, Cell, Miter, Netlist, Signatures, Simulator, base_name, function_of, is_leaf,  # noqa: E402
                          liberty_functions, sink_pins)

started = time.time()


def say(text):
    print(f"eco1_patch: {text}", flush=True)


def fail(text):
    print(f"eco1_patch: ERROR {text}", flush=True)
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


results = os.environ["RESULTS_DIR"]
start_odb = os.environ["ECO1_START"]
release_netlist = os.environ["ECO1_RELEASE_NETLIST"]
patched_netlist = os.environ["ECO1_NETLIST"]
antenna_list = os.environ.get("ECO1_ANTENNA_PINS", "")
output_odb = os.path.join(results, "eco1_1_patch.odb")

db = odb.dbDatabase.create()
odb.read_db(db, start_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
say(f"read {start_odb}")

directions = {}
blocks = set()
for library in db.getLibs():
    for master in library.getMasters():
        directions[master.getName()] = {m.getName(): m.getIoType() for m in master.getMTerms()}
        if not master.isCore():
            blocks.add(master.getName())

# NETLISTS
release = Netlist(release_netlist, directions)
patched = Netlist(patched_netlist, directions)
say(f"release netlist {len(release.cells)} cells, patched netlist {len(patched.cells)} cells")


def registers(netlist):
    found = {}
    for cell in netlist.cells.values():
        if is_leaf(cell, blocks) and cell.master not in blocks:
            found[base_name(cell.name)] = cell
    return found


release_registers = registers(release)
patched_registers = registers(patched)
library_files = os.environ.get("LIB_FILES", os.path.join(os.environ.get("PLATFORM_DIR", ""),
                                                       "lib/sg13g2_stdcell_typ_1p20V_25C.lib")).split()
functions = liberty_functions([path for path in library_files if "stdcell" in path])
signatures = Signatures(blocks, functions)
simulator = Simulator(functions, signatures)

# RENAMED REGISTERS
# Synthesis names a flop after a wire that drives it, and keeps one of a group of equal flops, so some registers
# come out under other names when the RTL around them changes. A patched register with no release twin whose clock,
# reset and D function equal those of a release register with no patched twin is that register under a new name.
# ABC also maps unchanged logic differently, so D is compared by simulation, not by structure. The match repeats,
# since a renamed register is a leaf of the next one in a shift chain.
renamed = {}


def pin_signature(memo, cell, pin):
    net = cell.pins.get(pin)
    return None if net is None else memo.get(net, signatures.intern(("net", net)))


class RandomLeaves(dict):
    def __missing__(self, key):
        if key[0] == "const":
            value = (1 << 256) - 1 if key[1] == "1" else 0
        else:
            value = random.Random(repr(key)).getrandbits(256)
        self[key] = value
        return value


random_leaves = RandomLeaves()
while True:
    release_memo = signatures.of_netlist(release, {})
    patched_memo = signatures.of_netlist(patched, renamed)
    mapped = set(renamed.values())
    loose_release = [name for name in release_registers if name not in patched_registers and name not in mapped]
    loose_patched = [name for name in sorted(patched_registers) if name not in release_registers
                     and name not in renamed]
    added = 0
    for functional in (False, True):
        pool = collections.defaultdict(list)
        for name in loose_release:
            cell = release_registers[name]
            value = (simulator.evaluate(release, cell.pins["D"], random_leaves, {}, {}) if functional
                     else pin_signature(release_memo, cell, "D"))
            pool[(cell.master, pin_signature(release_memo, cell, "CLK"),
                  pin_signature(release_memo, cell, "RESET_B"), value)].append(name)
        for name in loose_patched:
            if name in renamed:
                continue
            cell = patched_registers[name]
            value = (simulator.evaluate(patched, cell.pins["D"], random_leaves, renamed, {}) if functional
                     else pin_signature(patched_memo, cell, "D"))
            candidates = pool.get((cell.master, pin_signature(patched_memo, cell, "CLK"),
                                   pin_signature(patched_memo, cell, "RESET_B"), value), [])
            for candidate in candidates:
                if functional:
                    same, proven, width = simulator.equal(release, release_registers[candidate].pins["D"], {},
                                                          patched, cell.pins["D"], renamed)
                    if not same:
                        continue
                renamed[name] = candidate
                candidates.remove(candidate)
                added += 1
                break
        if added:
            break
    # A renamed register whose D cone changed too has no functional twin. Synthesis names such a register after the
    # output that it drives in the release (rot_phase[3]) and after itself in the patched netlist (rot_phase_reg[3]),
    # so it is matched by that name, with the same cell, clock and reset.
    if added == 0:
        loose = set(loose_release)
        for name in loose_patched:
            candidate = re.sub(r"_reg(?=(\[\d+\])*$)", "", name)
            if name in renamed or candidate == name or candidate not in loose:
                continue
            cell = patched_registers[name]
            other = release_registers[candidate]
            if cell.master == other.master and all(
                    pin_signature(patched_memo, cell, pin) == pin_signature(release_memo, other, pin)
                    for pin in ("CLK", "RESET_B")):
                renamed[name] = candidate
                loose.discard(candidate)
                added += 1
    if added == 0:
        break
for name, old in sorted(renamed.items()):
    say(f"renamed register {old} -> {name}")

# CHANGED REGISTERS
release_sinks = sink_pins(release, blocks)
patched_sinks = {}
for (name, pin), value in sink_pins(patched, blocks).items():
    patched_sinks[(renamed.get(name, name), pin)] = value

new_registers = sorted({name for name, pin in patched_sinks if name not in release_registers
                        and name not in {n for n, p in release_sinks} and name not in renamed.values()})
removed = sorted({name for name, pin in release_sinks if (name, pin) not in patched_sinks})
if removed:
    fail(f"pins that the patched netlist no longer has: {removed[:20]}")

changed = []
unexpected = []
restructured = collections.Counter()
unproven = collections.defaultdict(list)
for key, (cell, net) in sorted(patched_sinks.items()):
    name, pin = key
    if name in new_registers:
        continue
    release_cell, release_net = release_sinks[key]
    if release_memo[release_net] == patched_memo[net]:
        continue
    same, proven, width = simulator.equal(release, release_net, {}, patched, net, renamed)
    if same:
        restructured["proven" if proven else "random"] += 1
        if not proven:
            unproven[re.sub(r"\[\d+\]", "[*]", name) + "/" + pin].append(width)
        continue
    if pin == "D" and release_cell.master not in blocks:
        changed.append(name)
    else:
        unexpected.append(f"{name}/{pin}")
if unexpected:
    fail(f"cones other than register D inputs differ: {unexpected[:20]}")
for group, widths in sorted(unproven.items()):
    say(f"mapped differently, equal on 65536 random assignments: {group}, {len(widths)} bits, "
        f"{min(widths)} to {max(widths)} leaves")
say(f"{sum(restructured.values())} register inputs mapped differently by ABC but equal: {restructured['proven']} "
    f"proven on every assignment, {restructured['random']} on random assignments only")
say(f"{len(changed)} registers with a changed D cone, {len(new_registers)} new registers")
for name in changed:
    say(f"changed register {name}")
for name in new_registers:
    say(f"new register {name}")

# DATABASE INDEX
registers_in_db = {}
for inst in block.getInsts():
    if re.match(r"^sg13g2_(s?df|dl[lh]|s?lgcp)", inst.getMaster().getName()):
        registers_in_db[base_name(unescape(inst.getName()))] = inst
touched = set()
added_cells = []
tie_count = 0
net_count = 0


def new_net(name=None):
    global net_count
    if name is None or block.findNet(name) is not None:
        name = f"eco1_net_{net_count}"
        net_count += 1
    return odb.dbNet.create(block, name)


def db_inst(name):
    inst = registers_in_db.get(name) or block.findInst(escape(name)) or block.findInst(name)
    if inst is None:
        fail(f"{name} is not in the database")
    return inst


def tie(value, near):
    global tie_count
    master = db.findMaster("sg13g2_tiehi" if value == "1" else "sg13g2_tielo")
    inst = odb.dbInst.create(block, master, f"eco1_tie_{tie_count}")
    tie_count += 1
    net = new_net()
    inst.findITerm("L_HI" if value == "1" else "L_LO").connect(net)
    added_cells.append(inst)
    ties.append((inst, near))
    return net


def through_buffers(net):
    while True:
        driver = patched.driver.get(net)
        if driver is None:
            return net
        cell, pin = driver
        source = signatures.transparent_input(cell, pin)
        if source is None:
            return net
        net = cell.pins[source]


# NEW REGISTERS
# New flops become scan flops, as the release's flow swaps every plain flop of the netlist for its scan twin
# (flow/scan_swap.tcl), and join a scan chain below. Their reset pin is tied as the release ties its own, with a tie
# cell each.
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
ties = []
created_registers = {}
for name in new_registers:
    cell = patched_registers[name]
    if cell.master not in SCAN_TWIN:
        fail(f"{cell.name} is a {cell.master}, which has no scan twin here")
    inst = odb.dbInst.create(block, db.findMaster(SCAN_TWIN[cell.master]), escape(cell.name))
    if inst is None:
        fail(f"cannot create {cell.name}")
    q_net = new_net(escape(cell.pins["Q"]))
    inst.findITerm("Q").connect(q_net)
    created_registers[name] = inst
    registers_in_db[name] = inst
    added_cells.append(inst)
say(f"{len(created_registers)} new flops")

# NEW CONES
# Each changed register's D cone is copied from the patched netlist down to register outputs, ports, macro pins and
# constants, without the buffers that the flow removes after synthesis. Where a net of the cone computes what a
# release net computes (equal on random assignments, then checked like the registers above), the database net of that
# release gate serves instead, so that the copy stops there, or through a new inverter where the release net carries
# the opposite: the owner logic of the accumulator alone would otherwise copy about 900 gates of the bank select.
release_values = {}
for net in release.driver:
    simulator.evaluate(release, net, random_leaves, {}, release_values)
existing = {}
for net, value in release_values.items():
    driver = release.driver.get(net)
    if driver is None or value in existing:
        continue
    cell, pin = driver
    if is_leaf(cell, blocks) or cell.master in TIES or signatures.transparent_input(cell, pin) is not None:
        continue
    inst = block.findInst(escape(cell.name))
    if inst is None or function_of(inst.getMaster().getName()) != function_of(cell.master):
        continue
    iterm = inst.findITerm(pin)
    if iterm is not None and iterm.getNet() is not None:
        existing[value] = (net, iterm.getNet())

patched_name = {old: new for new, old in renamed.items()}
targets = [(name, patched_registers[patched_name.get(name, name)]) for name in changed + new_registers]
full = (1 << 256) - 1
existing_items = list(existing.items())
patched_values = {}


# Counterexamples from failed proofs join the random assignments as extra bits, so that the next choice of
# stand-ins must agree with them too.
counterexamples = []
WIDTH = 65536


class WideLeaves(dict):
    def __missing__(self, key):
        width = WIDTH + len(counterexamples)
        if key[0] == "const":
            value = (1 << width) - 1 if key[1] == "1" else 0
        else:
            value = random.Random("wide" + repr(key)).getrandbits(WIDTH)
            for index, assignment in enumerate(counterexamples):
                bit = assignment.get(key, random.Random(f"{index}{key!r}").getrandbits(1))
                value |= bit << (WIDTH + index)
        self[key] = value
        return value


wide_leaves = WideLeaves()
wide_patched = {}
wide_release = {}


def stands_in(root, net, release_net, inverted):
    """Whether the register's input stays the same with the release net in place of the cone net, on 65536
    random assignments."""
    mask = (1 << (WIDTH + len(counterexamples))) - 1
    value = simulator.evaluate(release, release_net, wide_leaves, {}, wide_release)
    override = {net: value ^ mask if inverted else value}
    return (simulator.evaluate(patched, root, wide_leaves, renamed, override)
            == simulator.evaluate(patched, root, wide_leaves, renamed, wide_patched))


def care_match(root, net):
    """A release net that may stand for a cone net: equal wherever the net can change the register's input."""
    base = simulator.evaluate(patched, root, random_leaves, renamed, patched_values)
    values = {net: patched_values[net] ^ full}
    care = base ^ simulator.evaluate(patched, root, random_leaves, renamed, values)
    if care in (0, full):
        return None
    value = patched_values[net]
    tried = 0
    for other, match in existing_items:
        difference = (other ^ value) & care
        if difference not in (0, care):
            continue
        if stands_in(root, net, match[0], difference == care):
            return match, difference == care
        tried += 1
        if tried >= 200:
            return None
    return None


# Stand-ins that a proof found unequal to the net they replace; they are never chosen again. The nets whose stand-in
# is equal only where it can change the register's input are kept apart, since they differ by design.
banned = set()
care_chosen = set()

# A register whose proof fails twice takes no don't-care stand-ins in its cone from then on: with a read multiplexer
# in the cone, its care sets on random assignments are degenerate, and new counterexamples do not converge.
care_owner = {}
care_failures = collections.Counter()
care_barred = set()

# A net that keeps its RTL name in both netlists, on its driver, through an assign or behind a buffer, is first
# tried against the release net of that name. Random assignments cannot tell the wide OR of a one-hot read multiplexer from a constant 1
# (64 terms, each true on a quarter of the assignments), so the first release net with the same random value is often
# an unrelated one, which the proof then bans, and the multiplexer is copied whole. A named stand-in that a proof
# finds unequal is banned apart from the others.
named_chosen = set()
named_banned = set()
patched_names = collections.defaultdict(set)
for name in list(patched.alias) + list(patched.driver):
    root_net = through_buffers(patched.resolve(name))
    if root_net != name:
        patched_names[root_net].add(name)


def named_stand_in(net):
    """The release net of one of the net's names (its own, an assign's or a buffer's output), behind the buffers
    that the flow removes, where its gate is in the database with the same function."""
    for name in [net] + sorted(patched_names.get(net, ())):
        if not name.startswith("_"):
            found = release_stand_in(release.resolve(name))
            if found is not None:
                return found
    return None


def release_stand_in(net):
    current = net
    while True:
        driver = release.driver.get(current)
        if driver is None:
            return None
        cell, pin = driver
        source = signatures.transparent_input(cell, pin)
        if source is None:
            break
        current = cell.pins[source]
    if is_leaf(cell, blocks) or cell.master in TIES:
        return None
    inst = block.findInst(escape(cell.name))
    if inst is None or function_of(inst.getMaster().getName()) != function_of(cell.master):
        return None
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        return None
    return current, iterm.getNet()


def build_cones(use_care):
    care_chosen.clear()
    named_chosen.clear()
    cone = []
    seen = set()
    db_nets = {}
    substitutes = {}
    per_register = collections.Counter()
    for name, cell in targets:
        root = through_buffers(cell.pins["D"])
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen or net in db_nets or signatures.leaf_key(patched, net, renamed) is not None:
                continue
            value = simulator.evaluate(patched, net, random_leaves, renamed, patched_values)
            match = None
            named = None if net in named_banned else named_stand_in(net)
            if named is not None and simulator.equal(release, named[0], {}, patched, net, renamed)[0]:
                match = (named, False)
                named_chosen.add(net)
            for inverted in (False, True):
                if match is not None or net in banned:
                    break
                candidate = existing.get(value ^ full if inverted else value)
                if candidate is not None and simulator.equal(release, candidate[0], {}, patched, net, renamed,
                                                             inverted=inverted)[0]:
                    match = (candidate, inverted)
                    break
            if match is None and use_care and net != root and net not in banned and name not in care_barred:
                match = care_match(root, net)
                if match is not None:
                    care_chosen.add(net)
                    care_owner[net] = name
            if match is not None:
                (release_net, db_net), inverted = match
                substitutes[net] = (release, release_net, {}, "release", inverted)
                if inverted:
                    source = f"eco1 inverted {net}"
                    db_nets[source] = db_net
                    inverter = Cell("sg13g2_inv_1", source)
                    inverter.pins = {"A": source, "Y": net}
                    seen.add(net)
                    cone.append(inverter)
                    per_register[name] += 1
                else:
                    db_nets[net] = db_net
                continue
            seen.add(net)
            driver, pin = patched.driver[net]
            cone.append(driver)
            per_register[name] += 1
            stack.extend(through_buffers(driver.pins[p]) for p in patched.input_pins(driver))
    return cone, seen, db_nets, substitutes, per_register


# Each register's new cone, with the release nets that stand in it, must equal its cone in the patched netlist. The
# stand-ins chosen by simulation are proved so by Yosys's SAT solver, register by register.
def prove(substitutes):
    failed = []
    for name, cell in targets:
        miter = Miter(signatures, functions)
        root = through_buffers(cell.pins["D"])
        first = miter.wire(patched, root, renamed, "patched", {})
        second = miter.wire(patched, root, renamed, "copy", substitutes)
        if first == second:
            continue
        path = os.path.join(results, "eco1_miter.v")
        miter.write(path, first, second)
        run = subprocess.run(["yosys", "-p", f"read_verilog {path}; prep -top miter; sat -prove same 1 -show-inputs"],
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0:
            fail(f"yosys could not run on {path}: {run.stderr.strip()[-300:]}")
        if "SUCCESS!" in run.stdout:
            continue
        ports = {port: leaf for leaf, port in miter.leaves.items()}
        assignment = {ports[port]: int(bits[-1]) for port, bits in
                      re.findall(r"\\(leaf_\d+)\s+\S+\s+\S+\s+([01]+)", run.stdout) if port in ports}
        if not assignment:
            fail(f"no proof and no counterexample for {name} in {path}")
        counterexamples.append(assignment)
        failed.append(name)
    return failed


def sat_equal(miter, first, second):
    if first == second:
        return True
    path = os.path.join(results, "eco1_miter.v")
    miter.write(path, first, second)
    run = subprocess.run(["yosys", "-p", f"read_verilog {path}; prep -top miter; sat -prove same 1"],
                         capture_output=True, text=True, timeout=900)
    if run.returncode != 0:
        fail(f"yosys could not run on {path}: {run.stderr.strip()[-300:]}")
    return "SUCCESS!" in run.stdout


# A stand-in taken as equal on random assignments alone can still differ on a rare one. Where a cone's proof fails
# with no don't-care stand-ins, each of its stand-ins is proved alone against the net it replaces.
def ban_unequal(substitutes):
    found = []
    for net, (other, other_net, names, tag, inverted) in sorted(substitutes.items()):
        miter = Miter(signatures, functions)
        first = miter.wire(patched, net, renamed, "patched", {})
        second = miter.wire(other, other_net, names, tag, {})
        if not sat_equal(miter, first, f"~{second}" if inverted else second):
            found.append(net)
    for net in found:
        (named_banned if net in named_chosen else banned).add(net)
    return found


sys.setrecursionlimit(100000)
for attempt in range(8):
    cone, seen, db_nets, substitutes, per_register = build_cones(True)
    failed = prove(substitutes)
    if not failed:
        break
    unequal = ban_unequal({net: value for net, value in substitutes.items() if net not in care_chosen})
    care_failures.update(failed)
    care_barred.update(name for name in failed if care_failures[name] >= 2)
    if unequal:
        say(f"{len(unequal)} stand-ins differ from the nets they replace: " + " ".join(unequal[:20]))
    say(f"stand-ins not proved for {' '.join(failed)}; trying again with {len(counterexamples)} counterexamples")
    wide_leaves.clear()
    wide_patched.clear()
    wide_release.clear()
if failed:
    say("copying the cones without don't-care stand-ins")
    for attempt in range(3):
        cone, seen, db_nets, substitutes, per_register = build_cones(False)
        failed = prove(substitutes)
        if not failed:
            break
        unequal = ban_unequal(substitutes)
        say(f"{len(unequal)} of {len(substitutes)} stand-ins differ from the nets they replace: "
            + " ".join(unequal[:20]))
        if not unequal:
            break
    if failed:
        fail(f"new cones not proved equal to the patched netlist for {' '.join(failed)}")
say(f"new cones proved equal to the patched netlist for {len(targets)} registers by SAT")
for net in db_nets.values():
    touched.add(net.getName())
inverted = sum(1 for cell in cone if cell.name.startswith("eco1 inverted"))
for name, count in per_register.most_common():
    say(f"{name}: {count} new gates")
say(f"{len(cone)} gates in the new cones, {len(db_nets)} nets of the cones taken from the database "
    f"({inverted} of them through a new inverter): "
    + ", ".join(f"{count} {master}" for master, count in collections.Counter(c.master for c in cone).most_common()))
# The owner register of target bin 0 updates on the accumulator's even-bank compare, which the release computes only
# merged with don't-cares of its other readers, so its copy (about 420 gates of bank select and compare) is the bulk of
# the patch. The pair's lead adds a 20-bit compare (about 70 gates, remap_lead). A copy beyond this limit stops the
# stage for a look.
gate_limit = int(os.environ.get("ECO1_MAX_GATES", "700"))
if len(cone) > gate_limit:
    fail(f"{len(cone)} new gates is more than ECO1_MAX_GATES={gate_limit}")

copies = {}
for index, cell in enumerate(cone):
    inst = odb.dbInst.create(block, db.findMaster(cell.master), f"eco1_{index}")
    added_cells.append(inst)
    copies[cell.name] = inst
    for pin, net in cell.pins.items():
        if patched.direction(cell.master, pin) == "OUTPUT" and net in seen:
            db_nets[net] = new_net()
            inst.findITerm(pin).connect(db_nets[net])


def resolve(net, load):
    """The database net that carries a patched net, or a new tie for a constant."""
    net = through_buffers(net)
    if net in db_nets:
        return db_nets[net]
    key = signatures.leaf_key(patched, net, renamed)
    if key is None:
        fail(f"net {net} has no copy")
    kind = key[0]
    if kind == "const":
        return tie(key[1], load)
    if kind == "port":
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getNet() is None:
            fail(f"port {net} is not in the database")
        return bterm.getNet()
    if kind == "leaf":
        iterm = db_inst(key[1]).findITerm(key[2])
        if iterm is None or iterm.getNet() is None:
            fail(f"{key[1]}/{key[2]} has no net in the database")
        touched.add(iterm.getNet().getName())
        return iterm.getNet()
    fail(f"net {net} is undriven in the patched netlist")


for cell in cone:
    inst = copies[cell.name]
    for pin in patched.input_pins(cell):
        inst.findITerm(pin).connect(resolve(cell.pins[pin], inst))

# REGISTER INPUTS
swept = []
for name, cell in targets:
    if name in created_registers:
        inst = created_registers[name]
        inst.findITerm("D").connect(resolve(cell.pins["D"], inst))
        continue
    inst = db_inst(name)
    d_pin = inst.findITerm("D")
    old_net = d_pin.getNet()
    new = resolve(cell.pins["D"], inst)
    if old_net is not None:
        d_pin.disconnect()
        touched.add(old_net.getName())
        swept.append(old_net)
    d_pin.connect(new)
    touched.add(new.getName())

# LOADS ON NETS THAT THE PATCH TAKES
# A release net that the new cones read is taken at its driver, ahead of the fanout tree that the release's repair
# built for its own loads, and a new register's output is driven by a flop of the smallest size. Where four or more
# new gates load such a net, they move behind a new buffer beside the driver, which the place step can size, since
# it holds every release cell as it is. In E12 and E14 a sg13g2_nor2_1 of the release's phase lane decode drove 29
# new loads with a slew of 2.1 ns and took 1.66 ns of the phase adder's path in the extraction before repair. With
# these buffers and the place step's sizing, E13's patch read -0.510 ns at slow in the place step's estimate, against
# -1.332 ns for E14's patch without them.
FANOUT_BUFFER_LOADS = 4
new_insts = {inst.getName() for inst in added_cells}
fanout_buffers = 0
for net in list(block.getNets()):
    if net.getName().startswith("eco1_") or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    new_loads = [iterm for iterm in net.getITerms()
                 if iterm.getInst().getName() in new_insts and iterm.isInputSignal()
                 and not iterm.getInst().getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df"))]
    if len(new_loads) < FANOUT_BUFFER_LOADS:
        continue
    buffer = odb.dbInst.create(block, db.findMaster("sg13g2_buf_4"), f"eco1_fanout_{fanout_buffers}")
    added_cells.append(buffer)
    buffered = new_net(f"eco1_fanout_net_{fanout_buffers}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(buffered)
    for iterm in new_loads:
        iterm.disconnect()
        iterm.connect(buffered)
    touched.add(net.getName())
    fanout_buffers += 1
say(f"{fanout_buffers} nets with {FANOUT_BUFFER_LOADS} or more new loads drive them through a new buffer")

# PLACES
# Each new cell starts at the mean of the pins it connects to (drivers of its inputs, loads of its output), solved
# for all new cells together; the legalizer takes them from there.
movable = {inst.getName(): inst for inst in added_cells if not inst.getMaster().getName().startswith("sg13g2_tie")}


def pin_position(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return (x, y)


neighbours = {}
for name, inst in movable.items():
    links = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() in ("CLK", "RESET_B"):
            continue
        for other in net.getITerms():
            if other.getInst().getName() == name:
                continue
            if iterm.isInputSignal() and not other.isOutputSignal():
                continue
            if other.getInst().getName() in movable:
                links.append(other.getInst().getName())
            else:
                links.append(pin_position(other))
    neighbours[name] = links
fixed = [link for links in neighbours.values() for link in links if isinstance(link, tuple)]
if not fixed:
    fail("the new cells connect to nothing placed")
centre = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
position = {name: centre for name in movable}
for iteration in range(200):
    for name, links in neighbours.items():
        if links:
            points = [position[link] if isinstance(link, str) else link for link in links]
            position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), row.getSite().getWidth(), row.getOrient()))
    del box
macro_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
               for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
gap = 5 * dbu


def legal_spot(x, y, width):
    for x1, y1, x2, y2 in macro_boxes:
        if x1 <= x <= x2 and y1 <= y <= y2:
            sides = [(x - x1, x1 - gap - width, y), (x2 - x, x2 + gap, y), (y - y1, x, y1 - gap), (y2 - y, x, y2 + gap)]
            distance, x, y = min(sides)
            break
    (x1, y1, x2, y2), site, orient = min(rows, key=lambda r: abs(r[0][1] - y) + max(0, r[0][0] - x, x - r[0][2]))
    x = min(max(x, x1), x2 - width)
    x = x1 + int((x - x1) / site) * site
    return x, y1, orient


for name, inst in movable.items():
    x, y, orient = legal_spot(int(position[name][0]), int(position[name][1]), inst.getMaster().getWidth())
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

# CLOCK AND RESET OF NEW FLOPS
# A new flop takes its clock from the leaf net of the nearest register of its own unit on the same clock, among leaf
# nets that drive fewer than 8 pins (the kit's fanout limit), and its reset the same way. A tied reset gets a tie
# cell of its own, as the release ties them.


def sink_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
               and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"))


def scan_successor(net):
    found = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if ((master.startswith("sg13g2_sdfrbpq") and pin == "SCD") or (master == "sg13g2_dllrq_1" and pin == "D")
                or (iterm.getInst().getName().startswith("scan_out_gate_") and pin == "A")):
            found.append(iterm)
    return found


# The clock neighbour must drive exactly one scan element directly, since the new flop follows it on its chain.
def chain_neighbour(other_inst):
    q_net = other_inst.findITerm("Q").getNet() if other_inst.findITerm("Q") is not None else None
    return q_net is not None and len(scan_successor(q_net)) == 1


def neighbour_net(name, inst, pin, limit, accept=None):
    cell = patched_registers[name]
    wanted = patched_memo[cell.pins[pin]]
    x, y = inst.getLocation()
    for unit in (name.rsplit(".", 1)[0] + ".", ""):
        best = None
        for other_name, other in release_registers.items():
            if not other_name.startswith(unit) or release_memo.get(other.pins.get(pin)) != wanted:
                continue
            other_inst = registers_in_db.get(other_name)
            if other_inst is None or other_inst.findITerm(pin) is None or other_inst.findITerm(pin).getNet() is None:
                continue
            net = other_inst.findITerm(pin).getNet()
            if sink_count(net) >= limit or (accept is not None and not accept(other_inst)):
                continue
            ox, oy = other_inst.getLocation()
            distance = abs(ox - x) + abs(oy - y)
            if best is None or distance < best[0]:
                best = (distance, net, other_name)
        if best is not None:
            return best
    fail(f"no {pin} net with room for {name}")


clock_neighbours = {}
for name, inst in created_registers.items():
    distance, net, other = neighbour_net(name, inst, "CLK", 8, chain_neighbour)
    clock_neighbours[name] = other
    inst.findITerm("CLK").connect(net)
    touched.add(net.getName())
    say(f"{name}: clock from {net.getName()} beside {other} ({distance / dbu:.1f} um)")

    reset = signatures.leaf_key(patched, patched_registers[name].pins["RESET_B"], renamed)
    if reset == ("const", "1"):
        inst.findITerm("RESET_B").connect(tie("1", inst))
        continue
    distance, net, other = neighbour_net(name, inst, "RESET_B", 1 << 30)
    inst.findITerm("RESET_B").connect(net)
    touched.add(net.getName())
    say(f"{name}: reset from {net.getName()} beside {other} ({distance / dbu:.1f} um)")

# SCAN CHAINS
# A new flop joins the chain right after the register whose clock leaf it shares: that register's Q now feeds the new
# flop's scan data pin, and the scan element that it fed before (a scan flop, a lockup latch or a chain's output gate)
# takes the new flop's Q. Scan enable comes from the same net as the neighbour's. The chain order file of the release
# (flow/scan_stitch.tcl) is written again with the new flops in their places, for the scan shift check.


# The scan enable tree's leaf nets drive up to 8 pins, the kit's fanout limit, so the new flop takes the nearest
# leaf net with room among the scan flops of its neighbour's clock leaf, then among all scan flops.
def scan_enable_net(inst, other):
    x, y = inst.getLocation()
    clock = other.findITerm("CLK").getNet()
    for same_leaf in (True, False):
        best = None
        for flop in block.getInsts():
            if not flop.getMaster().getName().startswith("sg13g2_sdfrbpq") or flop.getName() in created_names:
                continue
            if same_leaf and flop.findITerm("CLK").getNet() != clock:
                continue
            net = flop.findITerm("SCE").getNet()
            if net is None or sink_count(net) >= 8:
                continue
            fx, fy = flop.getLocation()
            distance = abs(fx - x) + abs(fy - y)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is not None:
            return best[1]
    fail(f"no scan enable net with room for {inst.getName()}")


created_names = {inst.getName() for inst in created_registers.values()}
chain_file = os.path.join(os.path.dirname(start_odb), "lowick_scan_chains.txt")
if not os.path.exists(chain_file):
    fail(f"no chain order file {chain_file}")
chain_lines = [line.split() for line in open(chain_file) if line.strip()]
chain_index = {words[0]: number for number, words in enumerate(chain_lines)}
inserted = collections.defaultdict(list)
for name in sorted(created_registers):
    inst = created_registers[name]
    other = registers_in_db[clock_neighbours[name]]
    q_net = other.findITerm("Q").getNet()
    successors = scan_successor(q_net) if q_net is not None else []
    if len(successors) != 1:
        fail(f"{other.getName()} drives {len(successors)} scan elements directly, so {name} cannot follow it")
    if other.getName() not in chain_index:
        fail(f"{other.getName()} is not in {chain_file}")
    successor = successors[0]
    successor.disconnect()
    successor.connect(inst.findITerm("Q").getNet())
    inst.findITerm("SCD").connect(q_net)
    scan_enable = scan_enable_net(inst, other)
    inst.findITerm("SCE").connect(scan_enable)
    touched.update({q_net.getName(), scan_enable.getName()})
    words = chain_lines[chain_index[other.getName()]]
    # A later flop behind the same register goes in front of an earlier one.
    inserted[other.getName()].insert(0, [inst.getName(), words[1]])
    say(f"{name}: on chain {words[1]} after {other.getName()}, before "
        f"{successor.getInst().getName()}/{successor.getMTerm().getName()}, scan enable from {scan_enable.getName()} "
        f"({sink_count(scan_enable)} pins)")
with open(os.path.join(results, "lowick_scan_chains.txt"), "w") as listing:
    for words in chain_lines:
        listing.write(" ".join(words) + "\n")
        for new_words in inserted.get(words[0], []):
            listing.write(" ".join(new_words) + "\n")
say(f"chain order with {sum(len(v) for v in inserted.values())} new flops written to lowick_scan_chains.txt")

for inst, near in ties:
    x, y, orient = legal_spot(*near.getLocation(), inst.getMaster().getWidth())
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.isOutputSignal():
            touched.add(iterm.getNet().getName())

# DEAD LOGIC
# Gates left without loads go, back through their inputs, with their nets and any antenna diodes on those nets.
# Registers, clock tree cells, taps, fill, pads and macros stay whatever their loads.


def is_antenna(inst):
    return inst.getMaster().getName().startswith("sg13g2_antenna")


def protected(inst):
    master = inst.getMaster()
    if not master.isCore() or master.isBlock() or master.isPad() or inst.isDoNotTouch():
        return True
    if re.match(r"^sg13g2_(s?df|dl[lh]|s?lgcp|fill|decap|tap|sighold)", master.getName()):
        return True
    if re.match(r"^(clkbuf_|clkload|clock_|test_mode_buffer|TAP_)", inst.getName()):
        return True
    return any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms() if iterm.isOutputSignal())


removed_cells = []
kept_diodes = []
work = [net.getName() for net in swept]
while work:
    net = block.findNet(work.pop())
    if net is None:
        continue
    iterms = list(net.getITerms())
    if any(iterm.isInputSignal() and not is_antenna(iterm.getInst()) for iterm in iterms) or list(net.getBTerms()):
        continue
    drivers = [iterm.getInst() for iterm in iterms if iterm.isOutputSignal()]
    if any(protected(inst) for inst in drivers):
        continue
    for iterm in iterms:
        if iterm.isInputSignal() and re.match(r"^ANTENNA_[0-9]+$", iterm.getInst().getName()):
            iterm.disconnect()
            kept_diodes.append(iterm.getInst())
        elif iterm.isInputSignal():
            removed_cells.append(iterm.getInst().getName())
            odb.dbInst.destroy(iterm.getInst())
    for inst in drivers:
        for iterm in inst.getITerms():
            source = iterm.getNet()
            if iterm.isInputSignal() and source is not None and source.getSigType() not in ("POWER", "GROUND"):
                touched.add(source.getName())
                work.append(source.getName())
        removed_cells.append(inst.getName())
        odb.dbInst.destroy(inst)
    touched.discard(net.getName())
    odb.dbNet.destroy(net)
say(f"{len(removed_cells)} cells removed: {' '.join(sorted(removed_cells))}")

# The router's diodes on removed nets stay in their places, each moved to the net of the nearest input pin of a new
# cell. Its antenna repair names new diodes from the first free ANTENNA_<n> on, and crashes when a later name is
# taken (E7).
new_gate_pins = [iterm for inst in added_cells if not is_antenna(inst) for iterm in inst.getITerms()
                 if iterm.isInputSignal() and iterm.getNet() is not None
                 and iterm.getNet().getSigType() not in ("POWER", "GROUND", "CLOCK")]
for diode in kept_diodes:
    if not new_gate_pins:
        fail(f"{diode.getName()} lost its net and the patch adds no gate to take it")
    box = diode.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    nearest = min(new_gate_pins, key=lambda iterm: abs(pin_position(iterm)[0] - x) + abs(pin_position(iterm)[1] - y))
    diode.findITerm("A").connect(nearest.getNet())
    touched.add(nearest.getNet().getName())
    say(f"{diode.getName()} kept in place on {nearest.getNet().getName()} "
        f"({nearest.getInst().getName()} {nearest.getMTerm().getName()})")

# ANTENNA DIODES
diodes = 0
if antenna_list and os.path.exists(antenna_list):
    diode_master = db.findMaster("sg13g2_antennanp")
    for line in open(antenna_list):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{antenna_list}: cannot read '{line.strip()}'")
        inst = block.findInst(words[0]) or block.findInst(escape(words[0]))
        iterm = inst.findITerm(words[1]) if inst is not None else None
        if iterm is None or not iterm.isInputSignal() or iterm.getNet() is None:
            fail(f"{antenna_list}: {words[0]} {words[1]} is not a connected input pin")
        diode = odb.dbInst.create(block, diode_master, f"eco1_antenna_{diodes}")
        diode.findITerm("A").connect(iterm.getNet())
        x, y = pin_position(iterm)
        x, y, orient = legal_spot(x, y, diode_master.getWidth())
        diode.setOrient(orient)
        diode.setLocation(x, y)
        diode.setPlacementStatus("PLACED")
        added_cells.append(diode)
        touched.add(iterm.getNet().getName())
        diodes += 1
say(f"{diodes} antenna diodes from {antenna_list}" if os.path.exists(antenna_list or "/nonexistent")
    else "no antenna list, so no antenna diodes")

# CHECK
# The patched database must compute every register's next state as the patched netlist does. Cones that match in
# structure pass at once; the rest are simulated, on every assignment where the cone has 22 leaves or fewer.
patched_db = Netlist(output_odb, directions, block)
db_memo = signatures.of_netlist(patched_db, {})
db_sinks = sink_pins(patched_db, blocks)
checked = collections.Counter()
for (name, pin), (cell, net) in sorted(patched_sinks.items()):
    if pin != "D" or cell.master in blocks:
        continue
    if (name, pin) not in db_sinks:
        fail(f"{name}/{pin} is not in the patched database")
    db_cell, db_net = db_sinks[(name, pin)]
    if db_memo[db_net] == patched_memo[net]:
        checked["structure"] += 1
        continue
    same, proven, width = simulator.equal(patched_db, db_net, {}, patched, net, renamed)
    if not same:
        fail(f"{name}/{pin} of the patched database differs from the patched netlist")
    checked["every assignment" if proven else "random assignments"] += 1
say("patched database against the patched netlist, register D inputs equal: "
    + ", ".join(f"{count} by {how}" for how, count in checked.items()))

# RESULT
for inst in added_cells:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
touched = sorted(name for name in touched if block.findNet(name) is not None)
say(f"{len(added_cells)} cells added: "
    + ", ".join(f"{count} {master}" for master, count in
                collections.Counter(inst.getMaster().getName() for inst in added_cells).most_common()))
say(f"{len(touched)} nets with changed pins")
with open(os.path.join(results, "eco1_patch_cells.txt"), "w") as listing:
    listing.write("".join(inst.getName() + "\n" for inst in added_cells))
with open(os.path.join(results, "eco1_patch_nets.txt"), "w") as listing:
    listing.write("".join(name + "\n" for name in touched))
with open(os.path.join(results, "eco1_removed_cells.txt"), "w") as listing:
    listing.write("".join(name + "\n" for name in sorted(removed_cells)))
odb.write_db(db, output_odb)
say(f"wrote {output_odb} in {time.time() - started:.0f} s")
