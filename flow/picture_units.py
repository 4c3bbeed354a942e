import collections
import os
import re
import sys

import odb

UNITS = ["u_normalizer", "u_fifo", "u_min_tree", "u_decision", "u_reg_port", "u_reg_file"]
UNIT_NAME = re.compile(r"^(?:g_lane\[(\d+)\]|(" + "|".join(UNITS) + r"))\.")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
SUPPLY = ("POWER", "GROUND")


def walk(edges, fixed, walkable):
    """Bit set of the registers reached from each walkable cell; every other cell stands for its fixed bits."""
    reach = [None if walkable[cell] else fixed[cell] for cell in range(len(edges))]
    for root in range(len(edges)):
        if reach[root] is not None:
            continue
        # A loop through an unattributed register is cut where the walk meets a cell still on the stack.
        reach[root] = 0
        stack = [(root, iter(edges[root]))]
        while stack:
            cell, pending = stack[-1]
            for other in pending:
                if reach[other] is None:
                    reach[other] = 0
                    stack.append((other, iter(edges[other])))
                    break
            else:
                stack.pop()
                bits = 0
                for other in edges[cell]:
                    bits |= reach[other]
                reach[cell] = bits
    return reach


def clock_inputs(number):
    iterms = [iterm for iterm in insts[number].getITerms() if iterm.isInputSignal() and iterm.getNet()]
    return [iterm for iterm in iterms if iterm.getSigType() == "CLOCK"] if clocked[number] else iterms


def corners(box):
    return " ".join(f"{corner / micron:.3f}" for corner in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_ODB"])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
# PICTURE_WALK=off leaves the walks out, to try the exit on unattributed cells.
walking = os.environ.get("PICTURE_WALK", "on") != "off"

# CELL CLASSES
insts = list(block.getInsts())
index = {inst.getId(): number for number, inst in enumerate(insts)}
names = [inst.getName().replace("\\", "") for inst in insts]
masters = [inst.getMaster() for inst in insts]
physical = [
    bool(PHYSICAL_MASTER.match(master.getName())) or master.getType().startswith(PHYSICAL_TYPES) for master in masters
]
macro = [master.isBlock() for master in masters]
clocked = [any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()) for master in masters]
unit_by_name = []
for name in names:
    match = UNIT_NAME.match(name)
    unit_by_name.append(None if not match else f"lane{match.group(1)}" if match.group(1) else match.group(2))

lanes = sorted({unit for unit in unit_by_name if unit and unit.startswith("lane")}, key=lambda unit: int(unit[4:]))
order = lanes + UNITS

# CLOCK TREE
# clock tree as its own group
clock_nets = set()
pending = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
pending += [
    iterm.getNet()
    for number, inst in enumerate(insts)
    if clocked[number]
    for iterm in inst.getITerms()
    if iterm.getSigType() == "CLOCK" and iterm.getNet()
]
while pending:
    net = pending.pop()
    if net.getId() in clock_nets:
        continue
    clock_nets.add(net.getId())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inputs = clock_inputs(index[iterm.getInst().getId()])
            if len(inputs) == 1:
                pending.append(inputs[0].getNet())

clock_tree = [False] * len(insts)
for number, inst in enumerate(insts):
    if physical[number] or macro[number] or unit_by_name[number]:
        continue
    inputs = clock_inputs(number)
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    on_clock = len(inputs) == 1 and inputs[0].getNet().getId() in clock_nets
    clock_tree[number] = on_clock and all(net.getId() in clock_nets for net in outputs)

# NETLIST GRAPH
sinks = [[] for _ in insts]
drivers = [[] for _ in insts]
clock_sinks = [[] for _ in insts]
for net in block.getNets():
    if net.getSigType() in SUPPLY:
        continue
    sources, loads = [], []
    for iterm in net.getITerms():
        (sources if iterm.isOutputSignal() else loads).append(index[iterm.getInst().getId()])
    for source in sources:
        (clock_sinks if net.getId() in clock_nets else sinks)[source].extend(loads)
    if net.getId() not in clock_nets:
        for load in loads:
            drivers[load].extend(sources)

# WALKS
voter_list = sorted(
    (number for number in range(len(insts)) if unit_by_name[number] and (clocked[number] or macro[number])),
    key=lambda number: (order.index(unit_by_name[number]), names[number]),
)
voters = [0] * len(insts)
masks = dict.fromkeys(order, 0)
for rank, number in enumerate(voter_list):
    voters[number] = 1 << rank
    masks[unit_by_name[number]] |= 1 << rank

# A clock gate's enable logic feeds the registers behind the gate, so the gate stands for them on the data walk.
behind_gate = walk(clock_sinks, voters, [not voter for voter in voters])
fixed = [behind_gate[number] if clock_tree[number] else voters[number] for number in range(len(insts))]
walkable = [
    not (physical[number] or macro[number] or clock_tree[number] or voters[number]) for number in range(len(insts))
]
forward = walk(sinks, fixed, walkable) if walking else [0] * len(insts)
backward = walk(drivers, fixed, walkable) if walking else [0] * len(insts)

# ATTRIBUTION
groups = []
rules = dict.fromkeys(["name", "forward walk", "backward walk", "clock tree"], 0)
for number in range(len(insts)):
    rule = None
    if physical[number]:
        groups.append("physical")
    elif macro[number]:
        groups.append("macro")
    elif unit_by_name[number]:
        groups.append(unit_by_name[number])
        rule = "name"
    elif clock_tree[number]:
        groups.append("clock_tree")
        rule = "clock tree"
    elif forward[number] or backward[number]:
        rule = "forward walk" if forward[number] else "backward walk"
        bits = forward[number] or backward[number]
        # ties go to the unit listed first
        groups.append(max(order, key=lambda unit: ((bits & masks[unit]).bit_count(), -order.index(unit))))
    else:
        groups.append("unattributed")
    if rule:
        rules[rule] += 1

# BOXES
with open(os.environ["PICTURE_BOXES"], "w") as out:
    out.write(f"die {corners(block.getDieArea())}\n")
    for number, inst in enumerate(insts):
        if groups[number] != "physical":
            out.write(f"{groups[number]} {corners(inst.getBBox())}\n")
    for blockage in block.getBlockages():
        out.write(f"blockage {corners(blockage.getBBox())}\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                out.write(f"port {corners(box)}\n")

# SUMMARY
found = collections.Counter(groups)
counts = {group: found[group] for group in order + ["clock_tree", "macro", "unattributed", "physical"]}
print("picture_units groups: " + ", ".join(f"{group} {count}" for group, count in counts.items() if count))
print("picture_units rules: " + ", ".join(f"{rule} {count}" for rule, count in rules.items()))
if counts["unattributed"]:
    sys.exit(f"picture_units: {counts['unattributed']} logic cells unattributed")
