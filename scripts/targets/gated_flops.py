#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build/flow/results/asap7/pi0_rejector/base/1_2_yosys.v"
FUNCTIONAL = ["u_gate_port", "u_gate_fifo", "u_gate_norm", "g_lane[[]*[]].u_gate_lane", "u_gate_min", "u_gate_regs"]
ALWAYS = ["u_gate_always", "u_gate_reg_port"]
CLOCK_PORTS = {"clk_core", "clk_reg"}
TARGET_PCT = 85.0
NAME = "gated_flops"

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=#]|\S")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


# NETLIST
def statements(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            continue
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"statement without ';': {' '.join(statement[:8])}")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = set()
        self.instances = {}
        self.aliases = {}
        for statement in statements(pathlib.Path(path).read_text()):
            self.add(statement)
        if not self.instances:
            raise NetlistError("no cell instance found")

    def add(self, tokens):
        keyword = tokens[0]
        if keyword == "module":
            return
        if keyword in ("input", "output", "inout", "wire", "reg"):
            self.declare(tokens)
        elif keyword == "assign":
            self.assign(tokens)
        else:
            self.instance(tokens)

    def declare(self, tokens):
        position = 1
        if tokens[position] in ("wire", "reg", "signed"):
            position += 1
        bounds = None
        if tokens[position] == "[":
            bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for name in tokens[position:]:
            if name == ",":
                continue
            if len(name) == 1 and name in "()[]{}.;:=#":
                raise NetlistError(f"unparsed declaration: {' '.join(tokens)}")
            self.widths[name] = bounds
            if tokens[0] == "input":
                self.inputs.add(name)

    def bits(self, tokens):
        """Bit names of an expression, most significant first; None for a constant."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"unparsed concatenation: {' '.join(tokens)}")
            result, depth, part = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                part.append(token)
            return result + self.bits(part)
        if re.match(r"^\d", tokens[0]):
            width = int(tokens[0].split("'")[0]) if "'" in tokens[0] else 32
            return [None] * width
        name = tokens[0]
        if len(tokens) == 1:
            bounds = self.widths.get(name)
            if bounds is None:
                return [name]
            step = 1 if bounds[0] < bounds[1] else -1
            return [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            high, low = int(tokens[2]), int(tokens[4])
            step = 1 if high < low else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        raise NetlistError(f"unparsed expression: {' '.join(tokens)}")

    def assign(self, tokens):
        if "=" not in tokens:
            raise NetlistError(f"unparsed assignment: {' '.join(tokens)}")
        split = tokens.index("=")
        left, right = self.bits(tokens[1:split]), self.bits(tokens[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"widths differ in: {' '.join(tokens)}")
        for target, source in zip(left, right):
            if source is not None:
                self.aliases[target] = source

    def instance(self, tokens):
        master, position = tokens[0], 1
        if tokens[position] == "#":
            depth = 0
            for position in range(2, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                if depth == 0:
                    break
            position += 1
        name = tokens[position]
        body = tokens[position + 1:]
        if len(body) < 2 or body[0] != "(" or body[-1] != ")":
            raise NetlistError(f"unparsed statement: {' '.join(tokens[:8])}")
        pins, depth, index = {}, 0, 1
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"unparsed connection in {name}")
            pin, start = body[index + 1], index + 3
            depth, index = 1, start
            while depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            pins[pin] = self.bits(body[start:index - 1])
        self.instances[name] = (master, pins)


# CLOCK TRACE
def trace(netlist):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        base = master.split("_ASAP7")[0]
        if GATE.match(base):
            output, source = "GCLK", "CLK"
        elif REPEATER.match(base):
            output, source = "Y", "A"
        else:
            continue
        for bit in pins.get(output, []):
            drivers[bit] = (name, pins.get(source, [None])[0], bool(GATE.match(base)))

    def root(net):
        gates = []
        for _ in range(10000):
            net = netlist.aliases.get(net, net)
            if net in netlist.inputs:
                return net, gates
            if net not in drivers:
                raise NetlistError(f"clock net {net} has no port, gate, buffer or inverter driver")
            cell, net, is_gate = drivers[net]
            if net is None:
                raise NetlistError(f"clock input of {cell} is unconnected")
            if is_gate:
                gates.append(cell)
        raise NetlistError("clock trace does not end")

    sinks = []
    for name, (master, pins) in netlist.instances.items():
        base = master.split("_ASAP7")[0]
        if FLOP.match(base):
            kind, pin = "flop", "CLK"
        elif "_ASAP7" not in master and "clk" in pins:
            kind, pin = "macro", "clk"
        else:
            continue
        bits = pins.get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            raise NetlistError(f"{name} has no single clock net on {pin}")
        port, gates = root(bits[0])
        sinks.append((name, kind, port, gates))
    return sinks


def gate_group(cell):
    group = re.sub(r"\.u_icg$", "", cell)
    if any(fnmatch.fnmatchcase(group, pattern) for pattern in FUNCTIONAL):
        return group, "functional"
    if any(fnmatch.fnmatchcase(group, pattern) for pattern in ALWAYS):
        return group, "always"
    return group, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(NETLIST))
    arguments = parser.parse_args()
    if not pathlib.Path(arguments.netlist).is_file():
        fail(f"missing netlist {arguments.netlist}")
    try:
        sinks = trace(Netlist(arguments.netlist))
    except (NetlistError, ValueError, IndexError) as error:
        fail(f"{arguments.netlist}: {error}")

    errors = []
    per_gate = collections.Counter()
    kinds = collections.Counter()
    groups_seen = set()
    misgated = 0
    for name, kind, port, gates in sinks:
        if port not in CLOCK_PORTS:
            errors.append(f"{kind} {name} is clocked from port {port}")
        if len(gates) != 1:
            misgated += 1
            errors.append(f"{kind} {name} reaches {port} through {len(gates)} gates {' '.join(gates)}".rstrip())
            continue
        group, enable = gate_group(gates[0])
        groups_seen.add(group)
        if enable is None:
            errors.append(f"{kind} {name} is behind gate {gates[0]}, which is in neither gate list")
            continue
        if kind == "flop":
            per_gate[(group, enable)] += 1
            kinds[enable] += 1
    for pattern in FUNCTIONAL + ALWAYS:
        if not any(fnmatch.fnmatchcase(group, pattern) for group in groups_seen):
            errors.append(f"no flop or macro sits behind gate {pattern.replace('[[]', '[').replace('[]]', ']')}")

    flops = sum(1 for sink in sinks if sink[1] == "flop")
    macros = sum(1 for sink in sinks if sink[1] == "macro")
    print(f"{'gate':32} {'enable':>10} {'flops':>7}")
    for (group, enable), count in sorted(per_gate.items()):
        print(f"{group:32} {enable:>10} {count:7d}")
    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: {len(errors) - 20} more")
    if flops == 0:
        fail("no flop found")

    share = 100.0 * kinds["functional"] / flops
    verdict = "PASS" if share >= TARGET_PCT and not errors else "FAIL"
    print(f"{NAME}: {flops} flops and {macros} macros, {misgated} of them not behind exactly one gate")
    print(f"{NAME}: {kinds['functional']} of {flops} flops behind a functional gate, {share:.1f}%, "
          f"target at least {TARGET_PCT:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
