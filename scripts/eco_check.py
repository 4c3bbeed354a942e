#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "targets"))
import database  # noqa: E402

NAME = "eco_check"
LIMIT = 300


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def place(instance):
    return (*instance.getLocation(), instance.getOrient(), instance.getPlacementStatus())


def cells(block):
    """Standard cells by name, with master and place. Fill, decap and taps are left out."""
    found = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or database.physical_kind(master):
            continue
        found[instance.getName()] = (master.getName(), place(instance))
    return found


def macros(block):
    return {instance.getName(): (instance.getMaster().getName(), place(instance))
            for instance in block.getInsts() if instance.getMaster().isBlock()}


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[bterm.getName()] = (bterm.getIoType(), sorted(shapes))
    return found


def grid(block):
    """Every shape and via of the supply nets, as a count of each."""
    shapes = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    kind = box.getTechVia() or box.getBlockVia()
                    layer = kind.getName() if kind else "via"
                else:
                    layer = box.getTechLayer().getName()
                shapes[(net.getName(), layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def clock_tree(block):
    """The cells that drive clock nets: gates, buffers and inverters of the tree."""
    found = {}
    for instance in block.getInsts():
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
                found[instance.getName()] = (instance.getMaster().getName(), place(instance))
                break
    return found


def wires(odb, block):
    """Each routed regular net's wire as the sorted boxes and vias of its paths, by name, with the net's signal type.
    Shapes, not the wire's encoding, are compared, since the router can encode the same wire again otherwise."""
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        shapes = [shape[1:] for shape in database.wire_shapes(odb, wire)]
        # the router's patch rectangles are counted, each as one entry
        shapes += [("patch",)] * database.wire_patches(odb, wire)
        found[net.getName()] = (net.getSigType(), tuple(sorted(shapes)))
    return found


def net_pins(block):
    """Each net's instance pins, as instance/pin names."""
    return {net.getName(): tuple(sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                        for iterm in net.getITerms()))
            for net in block.getNets() if not net.isSpecial()}


def differences(label, start, final):
    problems = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            problems.append(f"{label} {name} removed")
        elif name not in start:
            problems.append(f"{label} {name} added")
        elif start[name] != final[name]:
            problems.append(f"{label} {name} changed from {start[name]} to {final[name]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="database the ECO started from")
    parser.add_argument("final", help="database after the ECO")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most cells added or moved")
    arguments = parser.parse_args()
    try:
        odb = database.odb_module(__file__)
        start = database.load(odb, arguments.start)
        final = database.load(odb, arguments.final)
    except database.DatabaseError as error:
        fail(str(error))

    # CELLS
    start_cells = cells(start)
    final_cells = cells(final)
    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    common = [name for name in final_cells if name in start_cells]
    moved = [name for name in common if start_cells[name][1] != final_cells[name][1]]
    resized = [name for name in common if start_cells[name][0] != final_cells[name][0]]
    print(f"{NAME}: {len(start_cells)} standard cells at the start, {len(final_cells)} after")
    print(f"{NAME}: {len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized")

    # FROZEN
    problems = []
    problems += differences("macro", macros(start), macros(final))
    problems += differences("pin", pins(start), pins(final))
    start_grid = grid(start)
    final_grid = grid(final)
    if not start_grid:
        problems.append("the start has no supply shapes")
    lost = start_grid - final_grid
    gained = final_grid - start_grid
    for shape in sorted(lost)[:5]:
        problems.append(f"grid shape {shape} removed")
    for shape in sorted(gained)[:5]:
        problems.append(f"grid shape {shape} added")
    if len(lost) + len(gained) > 10:
        problems.append(f"{len(lost)} grid shapes removed and {len(gained)} added in all")
    start_tree = clock_tree(start)
    if not start_tree:
        problems.append("the start has no clock tree")
    problems += differences("clock tree cell", start_tree, clock_tree(final))
    print(f"{NAME}: {len(macros(start))} macros, {len(pins(start))} pins, {sum(start_grid.values())} grid shapes,"
          f" {len(start_tree)} clock tree cells compared")

    # WIRES
    # A net that a changed cell reaches is routed again, and the router may move another signal net's wire to clear a
    # violation: those are counted. Clock wires are held: a clock net keeps every shape of its start, and only one
    # whose sinks are those of the start and new cells may gain shapes, the branch to the new sinks.
    start_wires = wires(odb, start)
    final_wires = wires(odb, final)
    start_pins = net_pins(start)
    final_pins = net_pins(final)
    rerouted = [name for name in start_wires if name in final_wires and start_wires[name] != final_wires[name]]
    touched = {name for name in set(start_pins) | set(final_pins) if start_pins.get(name) != final_pins.get(name)}
    new_wires = [name for name in final_wires if name not in start_wires]
    others = sorted(name for name in rerouted if name not in touched)
    print(f"{NAME}: {len(rerouted)} nets with other wires than at the start, {len(rerouted) - len(others)} of them"
          f" with other pins; {len(new_wires)} new nets routed")
    branches = 0
    clocks = sorted(name for name in start_wires if start_wires[name][0] == "CLOCK")
    for name in clocks:
        if name not in final_wires:
            problems.append(f"clock net {name} has no wire")
            continue
        start_shapes = collections.Counter(start_wires[name][1])
        final_shapes = collections.Counter(final_wires[name][1])
        if start_shapes == final_shapes:
            continue
        gained = set(final_pins.get(name, ())) - set(start_pins.get(name, ()))
        branch = (set(start_pins[name]) <= set(final_pins.get(name, ())) and gained
                  and all(pin.split("/")[0] in added for pin in gained))
        kept = sum((start_shapes & final_shapes).values())
        if branch and not start_shapes - final_shapes:
            branches += 1
            print(f"{NAME}: clock net {name} keeps its {kept} shapes and gains"
                  f" {sum((final_shapes - start_shapes).values())} to {', '.join(sorted(gained))}")
        else:
            problems.append(f"clock net {name} keeps {kept} of its {sum(start_shapes.values())} shapes"
                            f" and has {sum((final_shapes - start_shapes).values())} others")
    print(f"{NAME}: {len(clocks)} clock nets compared shape by shape, {branches} with a branch to new sinks")
    for name in others[:10]:
        print(f"{NAME}: {start_wires[name][0].lower()} net {name} has another wire and the same pins")
    if len(others) > 10:
        print(f"{NAME}: ... {len(others) - 10} more nets with another wire and the same pins")

    if len(added) + len(moved) > arguments.limit:
        problems.append(f"{len(added) + len(moved)} cells added or moved, limit {arguments.limit}")
    for problem in problems[:40]:
        print(f"{NAME}: {problem}")
    if len(problems) > 40:
        print(f"{NAME}: ... {len(problems) - 40} more")
    print(f"{NAME}: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
