#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

from gated_flops import Netlist, NetlistError

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
NETLIST = ROOT / "build/flow/results/asap7/pi0_rejector/base/6_final.v"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LIBERTY = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
           "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = {"fakeram_256x64": PLATFORM / "verilog/fakeram_256x64.v"}
CLOCK_GATES = HERE / "scan_shift_cells.v"
BENCH = HERE / "scan_shift_tb.sv"
TOP = "pi0_rejector"
PORTS = ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en", "scan_in"]
MARGIN = 64          # fewest compared bits that a match may rest on
SEED = 1879
THREADS = 4
NAME = "scan_shift"

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def base_name(master):
    return master.split("_ASAP7")[0]


# CHAIN TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.scan_out = None
        self.flops = []
        self.latches = []
        self.buffers = 0
        self.inverters = 0
        self.inverted = False
        self.problem = None


class Connectivity:
    def __init__(self, netlist, width):
        self.netlist = netlist
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is not None:
                        self.loads[self.net(bit)].append((name, pin))
        self.outputs = {self.net(f"scan_out[{index}]"): index for index in range(width)}
        if len(self.outputs) != width:
            raise TraceError("two scan-out ports share one net")

    def net(self, bit):
        for _ in range(1000):
            if bit not in self.netlist.aliases:
                return bit
            bit = self.netlist.aliases[bit]
        raise TraceError(f"assignments around {bit} do not end")

    def output(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            return None
        return self.net(bits[0])

    def stages(self, net):
        """Scan stages fed by a net, through any buffers and inverters."""
        found, pending, seen = [], [(net, False, 0, 0)], {net}
        while pending:
            net, inverted, buffers, inverters = pending.pop()
            if net in self.outputs:
                found.append(("port", self.outputs[net], inverted, buffers, inverters))
            for instance, pin in self.loads[net]:
                base = base_name(self.netlist.instances[instance][0])
                if SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", instance, inverted, buffers, inverters))
                elif LATCH.match(base) and pin == "D":
                    found.append(("latch", instance, inverted, buffers, inverters))
                elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                    inverter = bool(INVERTER.match(base))
                    following = self.output(instance, "Y")
                    if following is not None and following not in seen:
                        seen.add(following)
                        pending.append((following, inverted ^ inverter, buffers + (not inverter),
                                        inverters + inverter))
        return found


def trace(connectivity, index):
    chain = Chain(index)
    net = connectivity.net(f"scan_in[{index}]")
    visited = set()
    while True:
        stages = connectivity.stages(net)
        if not stages:
            chain.problem = f"net {net} after {len(chain.flops)} flops reaches no scan flop and no scan-out port"
            return chain
        if len(stages) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, *_ in stages[:4])
            chain.problem = f"net {net} after {len(chain.flops)} flops forks to {names}"
            return chain
        kind, name, inverted, buffers, inverters = stages[0]
        chain.buffers += buffers
        chain.inverters += inverters
        chain.inverted ^= inverted
        if kind == "port":
            chain.scan_out = name
            return chain
        if name in visited:
            chain.problem = f"loops back to {name}"
            return chain
        visited.add(name)
        if kind == "flop":
            chain.flops.append(name)
            chain.inverted ^= True
            net = connectivity.output(name, "QN")
        else:
            chain.latches.append(name)
            net = connectivity.output(name, "Q")
        if net is None:
            chain.problem = f"{name} has no output net"
            return chain


# CELL MODELS
def write_models(netlist, work):
    masters = {master for master, _ in netlist.instances.values()}
    thresholds, files = set(), []
    for master in sorted(masters):
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match:
            if match[1] not in THRESHOLDS:
                fail(f"{master} has an unknown threshold flavour")
            thresholds.add(THRESHOLDS[match[1]])
        elif master in MACROS:
            files.append(MACROS[master])
        else:
            fail(f"no model for macro {master}")

    libraries = [PLATFORM / "lib/NLDM" / f"asap7sc7p5t_{name.format(vt=vt)}" for vt in sorted(thresholds)
                 for name in LIBERTY]
    for path in libraries + files + [CLOCK_GATES]:
        if not path.is_file():
            fail(f"missing model source {path}")

    # Clock gates have no output function in the Liberty files, so they are skipped here and modelled by hand.
    cells = work / "cells.v"
    script = work / "cells.ys"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    commands.append(f"write_verilog -noattr {cells}")
    script.write_text("\n".join(commands) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(script)],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"yosys did not run: {error}")
    if result.returncode != 0 or not cells.is_file():
        fail(f"yosys could not build cell models, see {work / 'cells.log'}")

    sources = [cells, CLOCK_GATES] + files
    modelled = set()
    for path in sources:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    missing = sorted(masters - modelled)
    if missing:
        fail(f"no model for {len(missing)} cells, first: {', '.join(missing[:5])}")
    return sources


# PATTERNS
def patterns(chains, cycles):
    generator = random.Random(SEED)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    for first in range(chains):
        for second in range(first + 1, chains):
            difference = {a ^ b for a, b in zip(streams[first], streams[second])}
            if len(difference) == 1:
                fail(f"patterns of chains {first} and {second} are not distinct")
    return streams


def as_integer(bits):
    return sum(bit << cycle for cycle, bit in enumerate(bits))


def compare(output, pattern, latency, cycles):
    """True or False for a match at the latency, plain or inverted; None for a mismatch."""
    width = cycles - latency
    mask = (1 << width) - 1
    difference = ((output >> latency) ^ pattern) & mask
    if difference == 0:
        return False
    if difference == mask:
        return True
    return None


def locate(outputs, pattern, cycles):
    places = []
    for port, output in enumerate(outputs):
        for latency in range(cycles - MARGIN + 1):
            inverted = compare(output, pattern, latency, cycles)
            if inverted is not None:
                places.append((port, latency, inverted))
    return places


# SIMULATION
def simulate(netlist_path, sources, chains, cycles, streams, work):
    memory = work / "pattern.mem"
    with memory.open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # The dataflow optimizer and the C++ optimizer are both off. The shift itself takes well under a second, and on
    # the full netlist they add about 30 s and 3 min to the compile.
    command = ["verilator", "--binary", "-j", str(THREADS), "--threads", "1", "--timescale", "1ns/1ps", "-fno-dfg",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", f"-DSCAN_CHAINS={chains}",
               f"-DSHIFT_CYCLES={cycles}", "--Mdir", str(work / "obj"), "-MAKEFLAGS",
               "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(path) for path in sources + [pathlib.Path(netlist_path), BENCH]]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"verilator did not finish: {error}")
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "%Error" in line]
        fail(f"verilator failed ({len(errors)} errors, first: {errors[0] if errors else 'none printed'})")

    try:
        simulated = subprocess.run([str(work / "obj/Vscan_shift_tb")], capture_output=True, text=True, timeout=600,
                                   cwd=work)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"simulation did not finish: {error}")
    (work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0:
        fail(f"simulation exited with {simulated.returncode}, see {work / 'simulation.log'}")

    trace_path = work / "shift.trace"
    if not trace_path.is_file():
        fail("simulation wrote no shift trace")
    lines = trace_path.read_text().splitlines()
    row = re.compile(rf"^([01]{{{chains}}}) ([01]{{{chains}}})$")
    if len(lines) != cycles + 1 or lines[-1] != f"done {cycles}":
        fail(f"shift trace has {len(lines)} lines, expected {cycles} cycles and the end mark")
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, line in enumerate(lines[:-1], 1):
        match = row.match(line)
        if not match:
            fail(f"unparsed line {number} of the shift trace: {line[:80]}")
        for chain in range(chains):
            inputs[chain].append(int(match[1][chains - 1 - chain]))
            outputs[chain].append(int(match[2][chains - 1 - chain]))
    if inputs != streams:
        fail("scan inputs in the shift trace differ from the pattern")
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(NETLIST))
    parser.add_argument("--work", default=str(ROOT / "build/targets/scan_shift"))
    arguments = parser.parse_args()
    started = time.monotonic()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    netlist_path = pathlib.Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"missing netlist {netlist_path}")
    work = pathlib.Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # NETLIST AND CHAINS
    text = netlist_path.read_text()
    modules = re.findall(r"^\s*module\s+\\?(\S+?)\s*\(", text, re.M)
    if modules != [TOP]:
        fail(f"expected the single flat module {TOP}, found {', '.join(modules) or 'none'}")
    try:
        netlist = Netlist(netlist_path)
        for port in PORTS:
            if port not in netlist.inputs:
                fail(f"netlist has no input {port}")
        if "scan_out" not in netlist.widths or "scan_out" in netlist.inputs:
            fail("netlist has no output scan_out")
        width = netlist.widths["scan_in"]
        if width is None or width[1] != 0 or netlist.widths["scan_out"] != width:
            fail("scan_in and scan_out are not both [N-1:0]")
        chains = width[0] + 1
        connectivity = Connectivity(netlist, chains)
        traced = [trace(connectivity, index) for index in range(chains)]
    except (NetlistError, TraceError, ValueError, IndexError, KeyError) as error:
        fail(f"{netlist_path}: {error}")

    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(base_name(master))}
    on_chains = {flop for chain in traced for flop in chain.flops}
    longest = max((len(chain.flops) for chain in traced), default=0)
    cycles = longest + 2 * MARGIN
    print(f"{NAME}: {len(netlist.instances)} cells, {len(scan_flops)} scan flops, {chains} chains, "
          f"{cycles} shift cycles")

    # SIMULATION
    timings = [time.monotonic()]
    sources = write_models(netlist, work)
    timings.append(time.monotonic())
    streams = patterns(chains, cycles)
    outputs = simulate(netlist_path, sources, chains, cycles, streams, work)
    timings.append(time.monotonic())

    # RESULTS
    errors = []
    output_values = [as_integer(bits) for bits in outputs]
    print(f"{'chain':>5} {'scan_out':>8} {'flops':>6} {'latches':>7} {'buffers':>7} {'inverters':>9} "
          f"{'polarity':>8} {'shifted':>8}")
    for chain in traced:
        found = locate(output_values, as_integer(streams[chain.index]), cycles)
        own = [latency for port, latency, _ in found if port == chain.index]
        polarity = "inverted" if chain.inverted else "true"
        ending = ("-", "-") if chain.problem else (chain.scan_out, polarity)
        print(f"{chain.index:>5} {ending[0]:>8} {len(chain.flops):>6} {len(chain.latches):>7} {chain.buffers:>7} "
              f"{chain.inverters:>9} {ending[1]:>8} {own[0] if len(own) == 1 else '-':>8}")

        if chain.problem:
            reason = f"is broken, {chain.problem}"
        elif chain.scan_out != chain.index:
            reason = f"runs from scan_in[{chain.index}] to scan_out[{chain.scan_out}]"
        elif not chain.flops:
            reason = "holds no flop"
        elif found != [(chain.index, len(chain.flops), chain.inverted)]:
            reason = f"is traced as {len(chain.flops)} flops {polarity}"
        else:
            continue
        seen = ", ".join(f"scan_out[{port}] after {latency} cycles{' inverted' if inverted else ''}"
                         for port, latency, inverted in found[:3])
        errors.append(f"chain {chain.index} {reason}, and its pattern is seen at {seen or 'no scan-out port'}")

    missing = len(scan_flops - on_chains)
    if missing:
        errors.append(f"{missing} of {len(scan_flops)} scan flops are on no chain")
    for error in errors:
        print(f"error: {error}")

    lengths = [len(chain.flops) for chain in traced]
    failed = sum(error.startswith("chain") for error in errors)
    print(f"{NAME}: {timings[-1] - started:.0f} s in all, netlist and trace {timings[0] - started:.0f} s, "
          f"cell models {timings[1] - timings[0]:.0f} s, compile and shift {timings[2] - timings[1]:.0f} s")
    print(f"{NAME}: chains of {min(lengths)} to {max(lengths)} flops, {len(on_chains)} of {len(scan_flops)} scan "
          f"flops on the chains")
    verdict = "PASS" if not errors else "FAIL"
    print(f"{NAME}: {chains - failed} of {chains} chains shift their own pattern in the traced length and "
          f"polarity: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
