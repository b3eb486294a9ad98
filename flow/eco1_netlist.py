import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp|sighold)")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SYMMETRIC = {
    "and2": [["A", "B"]], "and3": [["A", "B", "C"]], "and4": [["A", "B", "C", "D"]],
    "or2": [["A", "B"]], "or3": [["A", "B", "C"]], "or4": [["A", "B", "C", "D"]],
    "nand2": [["A", "B"]], "nand3": [["A", "B", "C"]], "nand4": [["A", "B", "C", "D"]],
    "nor2": [["A", "B"]], "nor3": [["A", "B", "C"]], "nor4": [["A", "B", "C", "D"]],
    "xor2": [["A", "B"]], "xnor2": [["A", "B"]],
    "a21o": [["A1", "A2"]], "a21oi": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a221oi": [["A1", "A2"], ["B1", "B2"]], "a22oi": [["A1", "A2"], ["B1", "B2"]],
}


def base_name(name):
    """A register's name without Yosys's flop type, which can change when its logic does."""
    return FLOP_SUFFIX.sub("", name)


class Cell:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path, directions, block=None):
        self.path = path
        self.directions = directions
        self.cells = {}
        self.ports = {}
        self.ranges = {}
        self.alias = {}
        self.driver = {}
        self.loads = {}
        if block is None:
            self.parse(open(path).read())
        else:
            self.read_block(block)
        self.connect()

    def read_block(self, block):
        """The netlist of a database, under the names that the Verilog netlists use."""
        names = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            bterms = list(net.getBTerms())
            names[net.getName()] = bterms[0].getName() if bterms else net.getName()
            for bterm in bterms:
                self.ports[bterm.getName()] = bterm.getIoType().lower()
        for inst in block.getInsts():
            name = inst.getName().replace("\\[", "[").replace("\\]", "]")
            cell = Cell(inst.getMaster().getName(), name)
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getName() in names:
                    cell.pins[iterm.getMTerm().getName()] = names[net.getName()]
            if cell.pins:
                self.cells[name] = cell

    # PARSING
    def parse(self, text):
        text = COMMENT.sub(" ", ATTRIBUTE.sub(" ", text))
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word in ("module", "endmodule"):
                while word != ";" and word != "endmodule":
                    position += 1
                    word = tokens[position]
                position += 1
            elif word in ("input", "output", "inout", "wire", "reg"):
                end = tokens.index(";", position)
                statement = tokens[position + 1:end]
                span = None
                if statement and statement[0] == "[":
                    span = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for name in statement:
                    if name != ",":
                        name = self.clean(name)
                        if span:
                            self.ranges[name] = span
                        if word in ("input", "output", "inout"):
                            self.ports[name] = word
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self.expand(tokens[position + 1:equal])
                right = self.expand(tokens[equal + 1:end])
                for a, b in zip(left, right):
                    self.alias[a] = b
                position = end + 1
            else:
                master = word
                name = self.clean(tokens[position + 1])
                cell = Cell(master, name)
                position += 2
                if tokens[position] != "(":
                    raise ValueError(f"{self.path}: unexpected {tokens[position]} after {master} {name}")
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise ValueError(f"{self.path}: unexpected {tokens[position]} in {name}")
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while depth > 0 or tokens[position] != ")":
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    bits = self.expand(tokens[start:position])
                    position += 1
                    if len(bits) == 1:
                        cell.pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            cell.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position += 2
                self.cells[name] = cell

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def expand(self, tokens):
        """Bits of a connection, most significant first; constants become 'const:0' and 'const:1'."""
        if tokens and tokens[0] == "{":
            bits = []
            depth = 0
            start = 1
            for index in range(1, len(tokens)):
                word = tokens[index]
                if word == "{":
                    depth += 1
                elif word == "}" and depth:
                    depth -= 1
                elif (word == "," or word == "}") and depth == 0:
                    bits.extend(self.expand(tokens[start:index]))
                    start = index + 1
            return bits
        if not tokens:
            return []
        word = tokens[0]
        constant = re.fullmatch(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", word)
        if constant:
            width = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search("[xXzZ]", digits):
                return ["const:x"] * width
            value = int(digits, base)
            return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.clean(word)
        if len(tokens) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        raise ValueError(f"{self.path}: cannot read connection {' '.join(tokens)}")

    # CONNECTIVITY
    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def connect(self):
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                net = self.resolve(net)
                cell.pins[pin] = net
                direction = self.direction(cell.master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (cell, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((cell, pin))

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            raise ValueError(f"{self.path}: no pin {pin} on {master} in the database's libraries")

    def input_pins(self, cell):
        return [pin for pin in cell.pins if self.direction(cell.master, pin) == "INPUT"]


def is_leaf(cell, blocks):
    """Registers, latches, clock gates, pads and macros end a cone."""
    return bool(SEQUENTIAL.match(cell.master)) or cell.master in blocks


def function_of(master):
    return re.sub(r"_\d+$", "", master)


def liberty_functions(paths):
    """Output functions of the library's combinational cells, by cell and pin, as Python expressions."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = text
    return functions


class Signatures:
    """Structural signatures of nets, shared between netlists so that equal numbers mean equal cones. Buffers and
    delay cells are transparent."""

    def __init__(self, blocks, functions):
        self.blocks = blocks
        self.functions = functions
        self.table = {}

    def transparent_input(self, cell, pin):
        function = self.functions.get(cell.master, {}).get(pin)
        if function is not None and function.strip("() ") in cell.pins and re.fullmatch(r"\(?\w+\)?", function):
            return function.strip("() ")
        return None

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_netlist(self, netlist, leaf_names):
        memo = {}
        for net in list(netlist.driver) + list(netlist.loads):
            if net not in memo:
                self.compute(netlist, net, memo, leaf_names)
        return memo

    def leaf_key(self, netlist, net, leaf_names):
        if net.startswith("const:"):
            return ("const", net[6:])
        driver = netlist.driver.get(net)
        if driver is None:
            if net in netlist.ports:
                return ("port", net)
            return ("undriven",)
        cell, pin = driver
        if cell.master in TIES:
            return ("const", str(TIES[cell.master]))
        if is_leaf(cell, self.blocks):
            name = base_name(cell.name)
            return ("leaf", leaf_names.get(name, name), pin)
        return None

    def compute(self, netlist, net, memo, leaf_names):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf_key(netlist, current, leaf_names)
            if key is not None:
                memo[current] = self.intern(key)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            through = self.transparent_input(cell, pin)
            if through is not None:
                source = cell.pins[through]
                if source in memo:
                    memo[current] = memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            inputs = {p: cell.pins[p] for p in netlist.input_pins(cell)}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                if len(stack) > 200000:
                    raise RuntimeError(f"combinational loop near {cell.name}")
                stack.extend(missing)
                continue
            memo[current] = self.intern(self.cell_key(cell, pin, {p: memo[n] for p, n in inputs.items()}))
            stack.pop()

    @staticmethod
    def cell_key(cell, pin, inputs):
        function = function_of(cell.master)
        groups = SYMMETRIC.get(function.replace("sg13g2_", ""), [])
        grouped = set()
        parts = []
        for group in groups:
            members = [p for p in group if p in inputs]
            grouped.update(members)
            parts.append(tuple(sorted(inputs[p] for p in members)))
        if function.endswith(("a22oi", "a221oi")) and len(parts) == 2:
            parts = sorted(parts)
        rest = tuple(sorted((p, s) for p, s in inputs.items() if p not in grouped))
        return (function, pin, tuple(parts), rest)


def sink_pins(netlist, blocks):
    """Input pins of the cells that end cones, by register base name and pin."""
    sinks = {}
    for cell in netlist.cells.values():
        if not is_leaf(cell, blocks) and not (cell.master.startswith("sg13g2_IOPad")):
            continue
        for pin in netlist.input_pins(cell):
            sinks[(base_name(cell.name), pin)] = (cell, cell.pins[pin])
    return sinks


class Simulator:
    """Bit-parallel simulation of cones: each leaf carries one bit per pattern in a Python integer."""

    def __init__(self, functions, signatures):
        self.functions = functions
        self.signatures = signatures
        self.code = {}

    def evaluate(self, netlist, net, values, leaf_names, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key = self.signatures.leaf_key(netlist, current, leaf_names)
            if key is not None:
                cache[current] = values[key]
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            inputs = netlist.input_pins(cell)
            missing = [cell.pins[p] for p in inputs if cell.pins[p] not in cache]
            if missing:
                stack.extend(missing)
                continue
            code = self.code.get((cell.master, pin))
            if code is None:
                code = compile(self.functions[cell.master][pin], cell.master, "eval")
                self.code[(cell.master, pin)] = code
            cache[current] = eval(code, {}, {p: cache[cell.pins[p]] for p in inputs})
            stack.pop()
        return cache[net]

    def support(self, netlist, net, leaf_names):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.signatures.leaf_key(netlist, current, leaf_names)
            if key is not None:
                found.add(key)
                continue
            cell, pin = netlist.driver[current]
            stack.extend(cell.pins[p] for p in netlist.input_pins(cell))
        return found

    def equal(self, first, first_net, first_names, second, second_net, second_names, exhaustive_limit=22,
              inverted=False):
        """Whether two cones compute the same function of their leaves (or opposite ones, if inverted); the second
        value tells whether every assignment was tried."""
        import random
        support = self.support(first, first_net, first_names) | self.support(second, second_net, second_names)
        variables = sorted(key for key in support if key[0] != "const")
        exhaustive = len(variables) <= exhaustive_limit
        count = 1 << len(variables) if exhaustive else 1 << 16
        mask = (1 << count) - 1
        values = {("const", "0"): 0, ("const", "1"): mask, ("const", "x"): 0}
        generator = random.Random(1)
        for index, key in enumerate(variables):
            if exhaustive:
                period = 1 << index
                pattern = ((1 << period) - 1) << period
                length = period * 2
                while length < count:
                    pattern |= pattern << length
                    length *= 2
                values[key] = pattern & mask
            else:
                values[key] = generator.getrandbits(count)
        one = self.evaluate(first, first_net, values, first_names, {}) & mask
        two = self.evaluate(second, second_net, values, second_names, {}) & mask
        if inverted:
            two ^= mask
        return one == two, exhaustive, len(variables)


class Miter:
    """Verilog of two cones over shared leaves, whose output is 1 where they agree, for Yosys's SAT prover."""

    def __init__(self, signatures, functions):
        self.signatures = signatures
        self.functions = functions
        self.lines = []
        self.leaves = {}
        self.wires = {}

    def wire(self, netlist, net, leaf_names, tag, overrides):
        key = (tag, net)
        if key in self.wires:
            return self.wires[key]
        if net in overrides:
            other, other_net, other_names, other_tag, inverted = overrides[net]
            inner = self.wire(other, other_net, other_names, other_tag, {})
            result = f"~{inner}" if inverted else inner
        else:
            leaf = self.signatures.leaf_key(netlist, net, leaf_names)
            if leaf is not None and leaf[0] == "const":
                result = "1'b1" if leaf[1] == "1" else "1'b0"
            elif leaf is not None:
                result = self.leaves.setdefault(leaf, f"leaf_{len(self.leaves)}")
            else:
                cell, pin = netlist.driver[net]
                through = self.signatures.transparent_input(cell, pin)
                if through is not None:
                    result = self.wire(netlist, cell.pins[through], leaf_names, tag, overrides)
                else:
                    inputs = {p: self.wire(netlist, cell.pins[p], leaf_names, tag, overrides)
                              for p in netlist.input_pins(cell)}
                    text = re.sub(r"[A-Za-z_]\w*", lambda m: inputs[m.group(0)], self.functions[cell.master][pin])
                    result = f"w{len(self.lines)}"
                    self.lines.append(f"  wire {result} = {text};")
        self.wires[key] = result
        return result

    def write(self, path, first, second):
        ports = sorted(self.leaves.values())
        with open(path, "w") as out:
            out.write(f"module miter({', '.join(ports + ['same'])});\n")
            for port in ports:
                out.write(f"  input {port};\n")
            out.write("  output same;\n")
            out.write("\n".join(self.lines) + "\n")
            out.write(f"  assign same = ({first}) == ({second});\nendmodule\n")
