import argparse
import fnmatch
import gzip
import math
import os
import pathlib
import re
import subprocess
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scripts/targets"))
import database  # noqa: E402

sys.setrecursionlimit(200000)

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
UNNAMED = re.compile(r"^_\d+_$")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.meta_q")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")
CHAIN_CELLS = re.compile(r"^(BUF|HB)")


class PatchError(Exception):
    pass


def register_key(name):
    return SUFFIX.sub("", name)


# LIBERTY
class Function:
    """One output pin of a combinational cell as a truth table over its inputs."""

    def __init__(self, inputs, table):
        self.inputs = inputs
        self.table = table


class CellInfo:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.expressions = {}
        self.clock_pins = set()
        self.functions = {}


def tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)


def parse_expression(expression):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function {expression}")
            result = node
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(items):
        raise PatchError(f"cannot read function {expression}")
    return tree


def expression_pins(tree, found):
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            expression_pins(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                opens = line.count("{")
                match = group.match(line) if opens else None
                if match:
                    kind, name = match.groups()
                    name = name.strip()
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell":
                        cell = cells.setdefault(name, CellInfo(name))
                    elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                        if cell.kind != "gate":
                            cell.kind = "latch" if kind == "latch" else "flop"
                elif stack and cell is not None:
                    found = attribute.match(line)
                    if found:
                        key, value = found.groups()
                        top_kind, top_name = stack[-1]
                        if top_kind in ("pin", "bus") and len(stack) == 3:
                            if key == "direction":
                                cell.directions[top_name] = value.strip()
                            elif key == "function":
                                cell.expressions[top_name] = value.strip()
                            elif key == "clock" and value.strip() == "true":
                                cell.clock_pins.add(top_name)
                        elif top_kind in ("ff", "latch") and key in ("clocked_on", "enable"):
                            cell.clock_pins.update(expression_pins(parse_expression(value), []))
                        elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.kind = "gate"
                stack.extend([("", "")] * opens)
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    for cell in cells.values():
        if cell.kind != "comb":
            continue
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if not outputs or any(pin not in cell.expressions for pin in outputs):
            cell.kind = "macro"
            continue
        for pin in outputs:
            tree = parse_expression(cell.expressions[pin])
            inputs = expression_pins(tree, [])
            table = 0
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                table |= evaluate(tree, values) << row
            cell.functions[pin] = Function(inputs, table)
    return cells


# STRUCTURAL HASHING
class Hash:
    """Gates keyed by their truth table over sorted input nodes, so that sizes, Vt, buffers, inverters and pin
    order do not matter. A literal is 2 * node + complement; node 0 is constant false."""

    def __init__(self):
        self.table = {("const",): 0}
        self.count = 1

    def node(self, key):
        found = self.table.get(key)
        if found is None:
            found = self.count
            self.table[key] = found
            self.count += 1
        return found

    def var(self, key):
        return 2 * self.node(("var",) + key)

    def gate(self, function, literals):
        nodes = []
        pins = []
        for literal in literals:
            node, complement = literal >> 1, literal & 1
            if node == 0:
                pins.append((None, complement))
                continue
            if node not in nodes:
                nodes.append(node)
            pins.append((node, complement))
        nodes.sort()
        index = {node: position for position, node in enumerate(nodes)}
        table = 0
        for row in range(1 << len(nodes)):
            cell_row = 0
            for pin, (node, complement) in enumerate(pins):
                value = complement if node is None else ((row >> index[node]) & 1) ^ complement
                cell_row |= value << pin
            table |= ((function.table >> cell_row) & 1) << row

        # drop inputs that the function ignores
        position = 0
        while position < len(nodes):
            width = len(nodes)
            step = 1 << position
            if any(((table >> row) & 1) != ((table >> (row | step)) & 1)
                   for row in range(1 << width) if not row & step):
                position += 1
                continue
            reduced = 0
            for row in range(1 << (width - 1)):
                full = (row & (step - 1)) | ((row >> position) << (position + 1))
                reduced |= ((table >> full) & 1) << row
            table = reduced
            del nodes[position]

        if not nodes:
            return table & 1
        if len(nodes) == 1 and table in (1, 2):
            return 2 * nodes[0] + (1 if table == 1 else 0)
        complement = table & 1
        if complement:
            table ^= (1 << (1 << len(nodes))) - 1
        return 2 * self.node((tuple(nodes), table)) + complement


# NETLISTS
class Instance:
    __slots__ = ("name", "master", "pins", "location")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.location = None


class Netlist:
    def __init__(self, side):
        self.side = side
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = {}

    def connect(self, instance, pin, net, output):
        instance.pins[pin] = net
        if output:
            self.drivers[net] = (instance.name, pin)
        else:
            self.loads.setdefault(net, []).append((instance.name, pin))


def read_database(block, library):
    """The logic of a database: every cell with a Liberty model, and the macros."""
    netlist = Netlist("start")
    supply = {"POWER", "GROUND"}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in library and not master.isBlock():
            continue
        instance = Instance(inst.getName(), name)
        box = inst.getBBox()
        instance.location = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        netlist.instances[instance.name] = instance
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in supply:
                continue
            netlist.connect(instance, iterm.getMTerm().getName(), net.getName(), iterm.isOutputSignal())
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in {"POWER", "GROUND"}:
            continue
        if bterm.getIoType() == "INPUT":
            netlist.drivers[net.getName()] = ("<port>", bterm.getName())
            netlist.inputs.add(bterm.getName())
        else:
            netlist.loads.setdefault(net.getName(), []).append(("<port>", bterm.getName()))
            netlist.outputs[bterm.getName()] = net.getName()
    return netlist


def read_verilog(path, library):
    """A flat structural netlist as Yosys writes it."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    scanner = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[\[\]():;,{}.=]")
    items = scanner.findall(text)
    widths = {}
    statements = [[]]
    for item in items:
        if item == ";":
            statements.append([])
        else:
            statements[-1].append(item)

    # OpenROAD keeps the brackets of an escaped name escaped.
    def name_of(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def bits(expression):
        """Net names of an expression, most significant first."""
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                digits = value[1:].replace("_", "")
                number = 0 if re.search(r"[xXzZ]", digits) else int(digits, base)
                for bit in reversed(range(int(size))):
                    result.append(f"<const{(number >> bit) & 1}>")
                index += 1
                continue
            name = name_of(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == ":":
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    result.append(f"{name}[{expression[index + 2]}]")
                    index += 4
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    netlist = Netlist("new")
    aliases = []
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "endmodule"):
            continue
        if head in ("wire", "input", "output", "inout"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = name_of(token)
                if span:
                    widths[name] = span
                if head == "input":
                    netlist.inputs.update(bits([token]))
                elif head == "output":
                    for bit in bits([token]):
                        netlist.outputs[bit] = bit
            continue
        if head == "assign":
            equal = statement.index("=")
            aliases.append((bits(statement[1:equal]), bits(statement[equal + 1:])))
            continue
        if head == "endmodule" or len(statement) < 3:
            continue
        master, name = head, name_of(statement[1])
        instance = Instance(name, master)
        netlist.instances[name] = instance
        cell = library.get(master)
        if cell is None:
            raise PatchError(f"{name} is a {master}, which has no Liberty model")
        index = 2
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth = 0
            close = index + 2
            while True:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            nets = bits(statement[index + 3:close])
            index = close + 1
            if not nets:
                continue
            pins = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in reversed(range(len(nets)))]
            output = cell.directions.get(pin) == "output"
            for pin_name, net in zip(pins, nets):
                netlist.connect(instance, pin_name, net, output)
    for port in list(netlist.inputs):
        netlist.drivers[port] = ("<port>", port)
    for port in netlist.outputs:
        netlist.loads.setdefault(port, []).append(("<port>", port))
    for left, right in aliases:
        for target, source in zip(left, right):
            netlist.drivers[target] = ("<alias>", source)
    for value in (0, 1):
        netlist.drivers[f"<const{value}>"] = ("<const>", value)
    return netlist


# LITERALS
def kind_of(library, masters, master):
    cell = library.get(master)
    if cell is None:
        return "macro" if master in masters else None
    return cell.kind


class Side:
    """A netlist with the kind of each instance and the key that pairs registers, clock gates and macros."""

    def __init__(self, netlist, library, masters, unnamed):
        self.netlist = netlist
        self.library = library
        self.kinds = {}
        self.keys = {}
        for name, instance in netlist.instances.items():
            kind = kind_of(library, masters, instance.master)
            self.kinds[name] = kind
            if kind in ("flop", "latch"):
                key = register_key(name)
                if UNNAMED.match(key):
                    key = unnamed.get((netlist.side, key), f"{netlist.side}:{key}")
                self.keys[name] = key
            elif kind in ("gate", "macro"):
                self.keys[name] = name

    def registers(self):
        return {self.keys[name]: self.netlist.instances[name] for name, kind in self.kinds.items() if kind == "flop"}


def literals(side, hashing):
    netlist = side.netlist
    values = {}
    visiting = set()

    def driver_value(net):
        driver = netlist.drivers.get(net)
        if driver is None:
            return hashing.var(("undriven", netlist.side, net)), []
        owner, pin = driver
        if owner == "<port>":
            return hashing.var(("port", pin)), []
        if owner == "<const>":
            return pin, []
        if owner == "<alias>":
            return None, [pin]
        kind = side.kinds[owner]
        if kind in ("flop", "latch"):
            return hashing.var(("register", side.keys[owner], pin)), []
        if kind == "gate":
            return hashing.var(("clock", owner)), []
        if kind != "comb":
            return hashing.var(("macro", owner, pin)), []
        instance = netlist.instances[owner]
        function = side.library[instance.master].functions[pin]
        return None, [instance.pins[name] for name in function.inputs if name in instance.pins]

    for root in list(netlist.drivers) + list(netlist.loads):
        stack = [root]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            value, needs = driver_value(current)
            if value is not None:
                values[current] = value
                stack.pop()
                continue
            missing = [need for need in needs if need not in values]
            if missing:
                if current in visiting:
                    values[current] = hashing.var(("loop", netlist.side, current))
                    visiting.discard(current)
                    stack.pop()
                else:
                    visiting.add(current)
                    stack.extend(missing)
                continue
            visiting.discard(current)
            owner, pin = netlist.drivers[current]
            if owner == "<alias>":
                values[current] = values[pin]
            else:
                instance = netlist.instances[owner]
                function = side.library[instance.master].functions[pin]
                inputs = [values[instance.pins[name]] if name in instance.pins else 0 for name in function.inputs]
                values[current] = hashing.gate(function, inputs)
            stack.pop()
    return values


def endpoints(side, values):
    """Every input of a register, clock gate and macro, and every output port: (literal, instance, net)."""
    netlist = side.netlist
    found = {}
    for name, kind in side.kinds.items():
        if kind not in ("flop", "latch", "gate", "macro"):
            continue
        instance = netlist.instances[name]
        cell = side.library.get(instance.master)
        clocks = cell.clock_pins if cell else set()
        for pin, net in instance.pins.items():
            if pin in clocks or pin == "clk" or netlist.drivers.get(net) == (name, pin):
                continue
            found[(side.keys[name], pin)] = (values[net], name, net)
    for port, net in netlist.outputs.items():
        found[("<port>", port)] = (values[net], "<port>", net)
    return found


def compare(start, new, library, masters):
    """Literals of both netlists in one table. Registers that synthesis left unnamed are paired by the literal at
    their D pin."""
    unnamed = {}
    while True:
        hashing = Hash()
        start_side = Side(start, library, masters, unnamed)
        new_side = Side(new, library, masters, unnamed)
        start_values = literals(start_side, hashing)
        new_values = literals(new_side, hashing)
        waiting = {}
        for key, instance in start_side.registers().items():
            if key.startswith(f"{start.side}:"):
                waiting.setdefault(start_values.get(instance.pins.get("D")), []).append(key)
        paired = 0
        for key, instance in new_side.registers().items():
            candidates = waiting.get(new_values.get(instance.pins.get("D")), [])
            if key.startswith(f"{new.side}:") and len(candidates) == 1:
                partner = candidates.pop().split(":", 1)[1]
                unnamed[(start.side, partner)] = f"unnamed:{partner}"
                unnamed[(new.side, key.split(":", 1)[1])] = f"unnamed:{partner}"
                paired += 1
        if not paired:
            return start_side, new_side, start_values, new_values, hashing


# FUNCTIONAL MATCHING
# Synthesis of a patched RTL restructures logic far from the change. Nodes that ABC proves equal by SAT sweeping
# (fraig) are merged, so that such logic still matches the start database.
def read_blif_drivers(path):
    drivers = {}
    lines = pathlib.Path(path).read_text().replace("\\\n", " ").splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[0] != ".names":
            continue
        rows = []
        while index < len(lines) and lines[index].strip() and not lines[index].startswith("."):
            rows.append(lines[index].split())
            index += 1
        drivers[words[-1]] = (words[1:-1], rows)
    return drivers


def equivalences(hashing, folder, abc):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    inputs = []
    gates = []
    for key, node in hashing.table.items():
        if key[0] == "var":
            inputs.append(node)
        elif key[0] != "const":
            gates.append((node, key))
    lines = [".model eco", ".inputs " + " ".join(f"n{node}" for node in inputs),
             ".outputs " + " ".join(f"n{node}" for node, _key in gates), ".names n0"]
    for node, (fanins, table) in gates:
        lines.append(".names " + " ".join(f"n{fanin}" for fanin in fanins) + f" n{node}")
        for row in range(1 << len(fanins)):
            if (table >> row) & 1:
                lines.append("".join(str((row >> bit) & 1) for bit in range(len(fanins))) + " 1")
    lines.append(".end")
    (folder / "nodes.blif").write_text("\n".join(lines) + "\n")
    script = f"read_blif {folder / 'nodes.blif'}; strash; &get -n; &fraig -x; &put; write_blif {folder / 'swept.blif'}"
    result = subprocess.run([abc, "-c", script], capture_output=True, text=True, timeout=3600)
    (folder / "abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (folder / "swept.blif").is_file():
        raise PatchError(f"ABC failed, see {folder / 'abc.log'}")
    drivers = read_blif_drivers(folder / "swept.blif")

    # A cover lists the rows where the output takes the value in its last column.
    def cover_value(rows, value):
        if not rows:
            return 0
        hit = any(row[0] in (str(value), "-") for row in rows) if len(rows[0]) > 1 else True
        return int(rows[0][-1]) if hit else 1 - int(rows[0][-1])

    def resolve(name):
        phase = 0
        for _ in range(100000):
            if name not in drivers:
                return name, phase
            fanins, rows = drivers[name]
            if not fanins:
                return "<const>", phase ^ cover_value(rows, 0)
            if len(fanins) != 1:
                return name, phase
            low, high = cover_value(rows, 0), cover_value(rows, 1)
            if low == high:
                return "<const>", phase ^ low
            phase ^= low
            name = fanins[0]
        raise PatchError("loop in the swept netlist")

    variables = {f"n{node}": node for node in inputs}
    groups = {}
    for node, _key in gates:
        root, phase = resolve(f"n{node}")
        groups.setdefault(root, []).append((node, phase))
    canonical = {}
    for root, members in groups.items():
        if root == "<const>":
            base, base_phase = 0, 0
        elif root in variables:
            base, base_phase = variables[root], 0
        else:
            base, base_phase = min(members)
        for node, phase in members:
            canonical[node] = 2 * base + (phase ^ base_phase)
    merged = len(gates) - sum(1 for root in groups if root not in variables and root != "<const>")
    return canonical, merged


def canonical_values(values, canonical):
    result = {}
    for net, literal in values.items():
        base = canonical.get(literal >> 1)
        result[net] = literal if base is None else base ^ (literal & 1)
    return result


# PATCH
class Patch:
    def __init__(self, block, start_side, new_side, new_values, prefix):
        self.block = block
        self.start = start_side.netlist
        self.start_side = start_side
        self.new = new_side.netlist
        self.new_side = new_side
        self.new_values = new_values
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.connections = []
        self.removed = []
        self.touched = set()
        self.by_literal = {}
        self.copied = {}
        self.counts = {}

    def fresh(self, kind):
        while True:
            self.counts[kind] = self.counts.get(kind, 0) + 1
            name = f"{self.prefix}_{kind}{self.counts[kind]}"
            if name not in self.start.instances and self.block.findNet(name) is None:
                return name

    def add_net(self):
        name = self.fresh("net")
        self.nets.append(name)
        self.start.loads[name] = []
        return name

    def add_cell(self, name, master):
        instance = Instance(name, master)
        self.start.instances[name] = instance
        self.start_side.kinds[name] = kind_of(self.start_side.library, {}, master)
        self.cells.append((name, master))
        return instance

    def detach(self, owner, pin):
        if owner == "<port>":
            old = self.start.outputs.get(pin)
        else:
            old = self.start.instances[owner].pins.get(pin)
        if old is None:
            return
        if self.start.drivers.get(old) == (owner, pin):
            del self.start.drivers[old]
        elif (owner, pin) in self.start.loads.get(old, []):
            self.start.loads[old].remove((owner, pin))
        self.touched.add(old)

    def attach(self, owner, pin, net):
        self.detach(owner, pin)
        if owner == "<port>":
            self.start.outputs[pin] = net
        else:
            self.start.instances[owner].pins[pin] = net
        self.start.loads.setdefault(net, []).append((owner, pin))
        self.touched.add(net)
        self.connections.append((owner, pin, net))

    def drive(self, instance, pin, net):
        instance.pins[pin] = net
        self.start.drivers[net] = (instance.name, pin)
        self.connections.append((instance.name, pin, net))
        self.touched.add(net)

    def realize(self, net):
        """A start net that carries the new netlist's net, copying its driver where none does."""
        literal = self.new_values[net]
        found = self.by_literal.get(literal)
        if found is not None:
            return found
        owner, pin = self.new.drivers.get(net, (None, None))
        if owner == "<alias>":
            return self.realize(pin)
        if owner is None or owner in ("<port>", "<const>") or self.new_side.kinds[owner] != "comb":
            raise PatchError(f"no start net carries {net} of the new netlist")
        if owner in self.copied:
            return self.copied[owner][pin]
        instance = self.new.instances[owner]
        outputs = [name for name, new_net in instance.pins.items() if self.new.drivers.get(new_net) == (owner, name)]
        inputs = {name: new_net for name, new_net in instance.pins.items() if name not in outputs}

        # A buffer is not copied: its input carries the same value.
        for new_net in inputs.values():
            if self.new_values[new_net] == literal:
                return self.realize(new_net)

        start_inputs = {name: self.realize(new_net) for name, new_net in inputs.items()}
        copy = self.add_cell(self.fresh("cell"), instance.master)
        self.copied[owner] = {}
        for name in outputs:
            start_net = self.add_net()
            self.copied[owner][name] = start_net
            self.drive(copy, name, start_net)
            self.by_literal.setdefault(self.new_values[instance.pins[name]], start_net)
        for name, start_net in start_inputs.items():
            self.attach(copy.name, name, start_net)
        return self.copied[owner][pin]

    def output_nets(self, instance):
        return [net for pin, net in instance.pins.items() if self.start.drivers.get(net) == (instance.name, pin)]

    def remove(self, instance):
        self.removed.append(instance.name)
        for pin in list(instance.pins):
            self.detach(instance.name, pin)

    def sweep(self):
        """Removes the gates whose outputs no longer reach anything."""
        # sorted, so that the removal order, and with it the database's instance order, does not follow Python's
        # string hashing, which changes from run to run
        queue = sorted(self.touched)
        while queue:
            net = queue.pop()
            if self.start.loads.get(net):
                continue
            driver = self.start.drivers.get(net)
            if driver is None or driver[0] == "<port>" or self.start_side.kinds.get(driver[0]) != "comb":
                continue
            instance = self.start.instances[driver[0]]
            outputs = self.output_nets(instance)
            if any(self.start.loads.get(output) for output in outputs):
                continue
            database_net = self.block.findNet(net)
            if database_net is not None and database_net.getSigType() == "CLOCK":
                continue
            inputs = [pin_net for pin_net in instance.pins.values() if pin_net not in outputs]
            self.remove(instance)
            queue.extend(inputs)


# CLOCKS AND SCAN
def clock_port(block, net_name, cache):
    if net_name in cache:
        return cache[net_name]
    net = block.findNet(net_name)
    port = None
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            port = bterms[0].getName()
            break
        source = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                source = iterm.getInst()
        if source is None:
            break
        iterm = source.findITerm("CLK" if source.getMaster().getName().startswith("ICG") else "A")
        net = iterm.getNet() if iterm else None
    cache[net_name] = port
    return port


def clock_leaves(block, gate_name):
    """Nets under a clock gate that reach register clock pins, each with the mean place of its registers."""
    gate = block.findInst(gate_name)
    if gate is None:
        raise PatchError(f"no clock gate {gate_name} in the start database")
    leaves = []
    seen = set()
    queue = [gate.findITerm("GCLK").getNet()]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        sinks = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.getMTerm().getName() == "CLK" and re.match(r"^(SDFH|DFFH)", master.getName()):
                box = inst.getBBox()
                sinks.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            elif not master.getName().startswith("ICG") and not master.isBlock():
                queue.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
        if sinks:
            leaves.append((net.getName(), sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks)))
    if not leaves:
        raise PatchError(f"no register leaf under {gate_name}")
    return leaves


def scan_links(netlist):
    """For each chain element (a scan_in port, a scan flop or the lockup latch) the element that follows it, with
    the pins between them: the follower's own pin first, then the buffers back to the element's output."""
    following = {}

    def trace(net, hops):
        while True:
            driver = netlist.drivers.get(net)
            if driver is None:
                return None
            owner, _pin = driver
            if owner == "<port>":
                return f"<port>{_pin}"
            instance = netlist.instances[owner]
            if not CHAIN_CELLS.match(instance.master):
                return owner
            net = instance.pins["A"]
            hops.append((owner, "A", net))

    for name, instance in netlist.instances.items():
        pin = "SI" if instance.master.startswith("SDFH") else "D" if instance.master.startswith("DLL") else None
        if pin is None or pin not in instance.pins:
            continue
        hops = [(name, pin, instance.pins[pin])]
        source = trace(instance.pins[pin], hops)
        if source is not None:
            following[source] = (name, hops)
    for port, net in netlist.outputs.items():
        if port.startswith("scan_out"):
            hops = [("<port>", port, net)]
            source = trace(net, hops)
            if source is not None:
                following[source] = (f"<port>{port}", hops)
    chains = []
    while f"<port>scan_in[{len(chains)}]" in following:
        chain = [f"<port>scan_in[{len(chains)}]"]
        while chain[-1] in following and len(chain) < 100000:
            chain.append(following[chain[-1]][0])
        chains.append(chain)
    return chains, following


# CHECK
def patched_netlist(start, removed):
    patched = Netlist("patched")
    removed = set(removed)
    for name, instance in start.instances.items():
        if name in removed:
            continue
        copy = Instance(name, instance.master)
        patched.instances[name] = copy
        for pin, net in instance.pins.items():
            patched.connect(copy, pin, net, start.drivers.get(net) == (name, pin))
    for net, driver in start.drivers.items():
        if driver[0] == "<port>":
            patched.drivers[net] = driver
            patched.inputs.add(driver[1])
    for port, net in start.outputs.items():
        patched.outputs[port] = net
        patched.loads.setdefault(net, []).append(("<port>", port))
    return patched


def inserted_port(key, patterns):
    return key[0] == "<port>" and any(fnmatch.fnmatch(key[1], pattern) for pattern in patterns)


def verify(patched, new, library, masters, work, abc, inserted):
    """Number of endpoints at which the two netlists were proved equal; fails where any differs."""
    patched_side, new_side, patched_values, new_values, hashing = compare(patched, new, library, masters)
    canonical, _merged = equivalences(hashing, work, abc)
    patched_ends = endpoints(patched_side, canonical_values(patched_values, canonical))
    new_ends = endpoints(new_side, canonical_values(new_values, canonical))
    differ = [key for key, value in sorted(new_ends.items()) if not inserted_port(key, inserted)
              and (key not in patched_ends or patched_ends[key][0] != value[0])]
    if differ:
        raise PatchError(f"the database differs from the new netlist at {len(differ)} endpoints, first"
                         f" {differ[0][0]}/{differ[0][1]}")
    return len(new_ends)


# PLAN
def plan(arguments, block, masters, library, report):
    start = read_database(block, library)
    new = read_verilog(arguments.netlist, library)
    for instance in new.instances.values():
        if instance.master not in masters:
            raise PatchError(f"{instance.name} is a {instance.master}, which the start database has no master for")

    # COMPARISON
    start_side, new_side, start_values, new_values, hashing = compare(start, new, library, masters)
    structural = endpoints(start_side, start_values)
    differing = sum(1 for key, value in endpoints(new_side, new_values).items()
                    if key in structural and structural[key][0] != value[0])
    canonical, merged = equivalences(hashing, arguments.work, arguments.abc)
    start_values = canonical_values(start_values, canonical)
    new_values = canonical_values(new_values, canonical)
    report.append(f"nodes: {hashing.count}, {merged} merged by SAT sweeping;"
                  f" {differing} endpoints differ in structure before it")
    start_ends = endpoints(start_side, start_values)
    new_ends = endpoints(new_side, new_values)
    start_registers = start_side.registers()
    new_registers = new_side.registers()
    start_keys = set(start_side.keys.values())
    for name, kind in new_side.kinds.items():
        if kind in ("gate", "latch", "macro") and new_side.keys[name] not in start_keys:
            raise PatchError(f"{name} ({new.instances[name].master}) is new, but clock gates, latches and macros"
                             " are frozen")
    added = sorted(key for key in new_registers if key not in start_registers)
    removed = sorted(key for key in start_registers if key not in new_registers)
    changed = []
    for key, (literal, _name, _net) in sorted(new_ends.items()):
        if key[0] in added or inserted_port(key, arguments.inserted):
            continue
        if key not in start_ends:
            raise PatchError(f"{key[0]}/{key[1]} of the new netlist is not in the start database")
        if start_ends[key][0] != literal:
            changed.append(key)
    report.append(f"registers: {len(start_registers)} at the start, {len(new_registers)} in the new netlist,"
                  f" {len(added)} added, {len(removed)} removed")
    report.append(f"endpoints: {len(new_ends)} compared, {len(changed)} changed")
    report.extend(f"  changed {owner}/{pin}" for owner, pin in changed)
    report.extend(f"  added register {key}" for key in added)
    report.extend(f"  removed register {key}" for key in removed)

    # START NETS BY VALUE
    # A value is taken from the net next to its driver, rather than from a buffered branch, a scan path or a clock.
    patch = Patch(block, start_side, new_side, new_values, arguments.prefix)
    later = []
    for net, literal in start_values.items():
        driver = start.drivers.get(net)
        if driver is None:
            continue
        owner = start.instances.get(driver[0])
        database_net = block.findNet(net)
        if (owner is not None and CHAIN_CELLS.match(owner.master)) or database_net is None \
                or database_net.getSigType() == "CLOCK":
            later.append((net, literal))
            continue
        patch.by_literal.setdefault(literal, net)
    for net, literal in later:
        patch.by_literal.setdefault(literal, net)

    chains, following = scan_links(start)

    # NEW REGISTERS
    new_flops = []
    for key in added:
        instance = new_registers[key]
        master = instance.master
        scan = not SYNC_FIRST_STAGE.search(instance.name)
        if scan:
            match = PLAIN_FLOP.match(master)
            if not match or f"SDFHx{match.group(1)}_{match.group(2)}" not in masters:
                raise PatchError(f"new register {instance.name} is a {master}, which has no scan twin")
            master = f"SDFHx{match.group(1)}_{match.group(2)}"
        name = instance.name if instance.name not in start.instances else patch.fresh("register")
        flop = patch.add_cell(name, master)
        patch.drive(flop, "QN", patch.add_net())
        patch.by_literal.setdefault(new_values[instance.pins["QN"]], flop.pins["QN"])
        new_flops.append((flop, instance, scan))

    # CONES
    for key in changed:
        owner, pin = key
        net = patch.realize(new_ends[key][2])
        if owner == "<port>":
            driver = start.drivers.get(start.outputs[pin])
            buffer = start.instances.get(driver[0]) if driver else None
            if buffer is not None and buffer.master.startswith("BUF") and len(start.loads[start.outputs[pin]]) == 1:
                patch.attach(buffer.name, "A", net)
            else:
                patch.attach("<port>", pin, net)
        else:
            patch.attach(start_ends[key][1], pin, net)
    for flop, instance, _scan in new_flops:
        patch.attach(flop.name, "D", patch.realize(instance.pins["D"]))

    # REMOVED REGISTERS
    # A removed scan flop's follower takes its scan input net, with the buffers before it.
    for key in removed:
        instance = start_registers[key]
        if instance.name in following:
            follower, hops = following.pop(instance.name)
            owner, pin, _net = hops[-1]
            patch.attach(owner, pin, instance.pins["SI"])
            for element, (successor, previous_hops) in list(following.items()):
                if successor == instance.name:
                    following[element] = (follower, hops[:-1] + [(owner, pin, instance.pins["SI"])] + previous_hops[1:])
        patch.remove(instance)
        for chain in chains:
            if instance.name in chain:
                chain.remove(instance.name)

    # DEAD GATES
    patch.sweep()
    for key in removed:
        qn = start_registers[key].pins.get("QN")
        if qn and patch.start.loads.get(qn):
            raise PatchError(f"removed register {start_registers[key].name} still drives {patch.start.loads[qn][:3]}")

    # PLACES
    # Each new cell goes to the mean place of the cells that it connects to, nets of high fanout aside.
    neighbours = {name: [net for net in start.instances[name].pins.values()] for name, _master in patch.cells}
    die = block.getDieArea()
    places = {}
    for _ in range(30):
        for name, nets in neighbours.items():
            points = []
            for net in nets:
                members = list(start.loads.get(net, []))
                if net in start.drivers:
                    members.append(start.drivers[net])
                if len(members) > 24:
                    continue
                for owner, _pin in members:
                    if owner == name or owner in ("<port>", "<const>"):
                        continue
                    point = places.get(owner) or start.instances[owner].location
                    if point is not None:
                        points.append(point)
            if points:
                places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name, _master in patch.cells:
        places.setdefault(name, ((die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2))

    # CLOCKS AND CHAINS
    # A new register joins the leaf of its clock gate's tree nearest to it, and the shortest scan chain after the
    # nearest flop of its own clock.
    domains = {}
    lengths = [sum(1 for element in chain if start.instances.get(element) is not None
                   and start.instances[element].master.startswith("SDFH")) for chain in chains]
    for flop, instance, scan in new_flops:
        x, y = places[flop.name]
        source = new.drivers.get(instance.pins["CLK"])
        if source is None or source[0] in ("<alias>", "<const>"):
            raise PatchError(f"{instance.name} has no clock")
        if source[0] == "<port>":
            leaf = block.findBTerm(source[1]).getNet().getName()
            domain = source[1]
        else:
            leaves = clock_leaves(block, source[0])
            leaf = min(leaves, key=lambda item: math.hypot(item[1] - x, item[2] - y))[0]
            domain = clock_port(block, block.findInst(source[0]).findITerm("CLK").getNet().getName(), domains)
        patch.attach(flop.name, "CLK", leaf)
        report.append(f"  {flop.name}: clock {domain}, leaf {leaf}")
        if not scan:
            continue
        shortest = min(lengths)
        best = None
        for index, chain in enumerate(chains):
            if lengths[index] != shortest:
                continue
            for element in chain[1:-1]:
                other = start.instances[element]
                if other.master.startswith("DLL"):
                    element_domain = "clk_core"
                else:
                    element_domain = clock_port(block, other.pins["CLK"], domains)
                if element_domain != domain or other.location is None:
                    continue
                distance = math.hypot(other.location[0] - x, other.location[1] - y)
                if best is None or distance < best[0]:
                    best = (distance, index, element)
        if best is None:
            raise PatchError(f"no chain of {shortest} flops takes a {domain} flop for {instance.name}")
        _distance, index, element = best
        follower, hops = following[element]
        owner, pin, net = hops[-1]
        patch.attach(flop.name, "SI", net)
        patch.attach(owner, pin, flop.pins["QN"])
        enable_source = start.instances[element] if start.instances[element].master.startswith("SDFH") \
            else start.instances[follower]
        patch.attach(flop.name, "SE", enable_source.pins["SE"])
        following[element] = (flop.name, [(flop.name, "SI", net)])
        following[flop.name] = (follower, hops[:-1] + [(owner, pin, flop.pins["QN"])])
        chains[index].insert(chains[index].index(element) + 1, flop.name)
        lengths[index] += 1
        report.append(f"  {flop.name}: scan chain {index} after {element}")
    if lengths and max(lengths) - min(lengths) > 1:
        raise PatchError(f"scan chains are {min(lengths)} to {max(lengths)} flops long")

    # CHECK
    # The patched netlist is compared with the new one again, as a guard against a wrong edit list.
    check_folder = pathlib.Path(arguments.work) / "check"
    compared = verify(patched_netlist(start, patch.removed), new, library, masters, check_folder, arguments.abc,
                      arguments.inserted)
    report.append(f"check: the patched netlist equals the new one at all {compared} endpoints")

    # SIZE
    report.append(f"cells: {len(patch.cells)} added ({len(new_flops)} registers), {len(patch.removed)} removed")
    report.append(f"nets: {len(patch.nets)} added, {len(patch.touched)} touched")
    if lengths:
        report.append(f"scan chains: {len(chains)} of {min(lengths)} to {max(lengths)} flops")
    if len(patch.cells) + len(patch.removed) > arguments.max_cells:
        raise PatchError(f"{len(patch.cells) + len(patch.removed)} cells added or removed, over the limit of"
                         f" {arguments.max_cells}")
    return patch, places


def tcl_name(name):
    if re.search(r"[{}\s]", name) or name.endswith("\\"):
        raise PatchError(f"cannot quote {name} for Tcl")
    return "{" + name + "}"


def write_patch(path, patch, places, masters):
    lines = ["# CELLS"]
    for name, master in patch.cells:
        x, y = places[name]
        x -= masters[master].getWidth() / 2
        y -= masters[master].getHeight() / 2
        lines.append(f"eco_cell {tcl_name(name)} {master} {int(x)} {int(y)}")
    lines.append("\n# NETS")
    lines.extend(f"eco_net {tcl_name(net)}" for net in patch.nets)
    lines.append("\n# CONNECTIONS")
    for owner, pin, net in patch.connections:
        if owner == "<port>":
            lines.append(f"eco_port {tcl_name(pin)} {tcl_name(net)}")
        else:
            lines.append(f"eco_connect {tcl_name(owner)} {tcl_name(pin)} {tcl_name(net)}")
    lines.append("\n# REMOVALS")
    lines.extend(f"eco_remove {tcl_name(name)}" for name in patch.removed)
    lines.append("\n# TOUCHED NETS")
    lines.extend(f"eco_touched {tcl_name(net)}" for net in sorted(patch.touched))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def filter_spef(source, target, touched):
    """Copies a SPEF without the nets that the edits touch."""
    plain = {name.replace("\\", "") for name in touched}
    skipped = set()
    kept = 0
    with open(source) as reader, open(target, "w") as writer:
        section = None
        skipping = False
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                skipping = line.split()[1] in skipped
                kept += not skipping
            elif section == "map" and line.startswith("*"):
                words = line.split(maxsplit=1)
                if len(words) == 2 and words[1].strip().replace("\\", "") in plain:
                    skipped.add(words[0])
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    return kept, len(skipped)


def main():
    # Under the flow's 'run' target the paths come from its variables.
    environment = os.environ
    results = environment.get("RESULTS_DIR", ".")
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", default=environment.get("ECO_START_ODB"), help="routed database of the start")
    parser.add_argument("--netlist", default=f"{results}/1_2_yosys.v", help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", default=environment.get("LIB_FILES", "").split())
    parser.add_argument("--prefix", default=environment.get("FLOW_VARIANT"), help="name prefix of new cells and nets")
    parser.add_argument("--patch", default=f"{results}/eco_patch.tcl", help="edit list to write")
    parser.add_argument("--report", default=f"{environment.get('REPORTS_DIR', '.')}/eco_patch.txt")
    parser.add_argument("--work", default=f"{environment.get('OBJECTS_DIR', '.')}/eco", help="SAT sweep files")
    parser.add_argument("--max-cells", type=int, default=int(environment.get("ECO_MAX_CELLS", "300")))
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="ports that layout drives, not RTL")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--check-only", action="store_true", default=environment.get("ECO_CHECK_ONLY") == "1",
                        help="only compare the start database with the netlist")
    parser.add_argument("--spef", default=environment.get("ECO_START_SPEF"), help="extracted parasitics of the start")
    parser.add_argument("--untouched-spef", default=f"{environment.get('OBJECTS_DIR', '.')}/eco_untouched.spef")
    arguments = parser.parse_args()
    if not arguments.start or not arguments.liberty or not arguments.prefix:
        parser.error("the start database, the Liberty files and the prefix are needed")
    report = []
    try:
        library = read_liberty(arguments.liberty)
        block = database.load(odb, arguments.start)
        masters = {master.getName(): master for lib in block.getDataBase().getLibs() for master in lib.getMasters()}
        if arguments.check_only:
            new = read_verilog(arguments.netlist, library)
            check_folder = pathlib.Path(arguments.work) / "check"
            compared = verify(read_database(block, library), new, library, masters, check_folder, arguments.abc,
                              arguments.inserted)
            print(f"eco_patch: {arguments.start} equals {arguments.netlist} at all {compared} endpoints")
            print("eco_patch: PASS")
            return
        patch, places = plan(arguments, block, masters, library, report)
        write_patch(arguments.patch, patch, places, masters)
        if arguments.spef:
            kept, skipped = filter_spef(arguments.spef, arguments.untouched_spef, patch.touched)
            report.append(f"parasitics: {kept} nets kept from the start's SPEF, {skipped} touched nets left out")
    except (PatchError, database.DatabaseError, OSError) as error:
        report.append(str(error))
        for line in report:
            print(f"eco_patch: {line}")
        print("eco_patch: FAIL")
        if report[:-1]:
            pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
        sys.exit(1)
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    for line in report:
        print(f"eco_patch: {line}")


if __name__ == "__main__":
    main()
