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
        found[net.getName()] = (net.getSigType(), tuple(sorted(shapes)))
    return found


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
    # Counted, not judged: a net that a changed cell reaches is routed again, and the router may move a neighbour's
    # wire to clear a violation. A clock net's wire is listed by name.
    start_wires = wires(odb, start)
    final_wires = wires(odb, final)
    rerouted = [name for name in start_wires if name in final_wires and start_wires[name] != final_wires[name]]
    clock_rerouted = sorted(name for name in rerouted if start_wires[name][0] == "CLOCK")
    new_wires = [name for name in final_wires if name not in start_wires]
    print(f"{NAME}: {len(rerouted)} nets with other wires than at the start ({len(clock_rerouted)} clock nets),"
          f" {len(new_wires)} new nets routed")
    for name in clock_rerouted[:10]:
        print(f"{NAME}: clock net {name} has another wire than at the start")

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
