"""Lists the signal nets to route again with an ECO's touched nets: those with M1 or M2 wire, or a via from either,
over a new cell. Such a wire can short the new cell's pins or take their access, and the detailed router then rips
the net up in a later pass, where it stops with DRT-1231 on a pin of that net, for which it computed no access point
because the net was routed when it started (flow/eco_detailed_route.tcl). A net routed from the start gets its
access points. Clock nets are left out, so that the tree keeps its wires.

    openroad -python -no_init -no_splash -exit flow/eco_release.py DATABASE OUTPUT
"""
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scripts" / "targets"))
import database  # noqa: E402


def signal_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]


def release(block):
    """Signal nets with a wire on M1 or M2 over a new cell. A cell is taken as new when each of its signal pins is on
    a net that has no wire, because a cell of the start keeps at least one wire of its own."""
    bucket = 2 * block.getDbUnitsPerMicron()
    cells = {}
    new = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        nets = signal_nets(inst)
        if not nets or any(net.getWire() is not None for net in nets):
            continue
        new += 1
        box = inst.getBBox()
        edges = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for column in range(edges[0] // bucket, edges[2] // bucket + 1):
            for row in range(edges[1] // bucket, edges[3] // bucket + 1):
                cells.setdefault((column, row), set()).add(edges)

    def over_cell(x1, y1, x2, y2):
        for column in range(x1 // bucket, x2 // bucket + 1):
            for row in range(y1 // bucket, y2 // bucket + 1):
                for cx1, cy1, cx2, cy2 in cells.get((column, row), ()):
                    if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                        return True
        return False

    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        for layer, _, *box in database.wire_shapes(odb, net.getWire()):
            if layer in ("M1", "M2") and over_cell(*box):
                if not net.getGuides():
                    raise RuntimeError(f"{net.getName()} lies over a new cell and has no route guides")
                found.append(net.getName())
                break
    return new, found


def main():
    if len(sys.argv) != 3:
        print("usage: eco_release.py DATABASE OUTPUT")
        sys.exit(2)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"eco_release: {sys.argv[1]} holds no block")
        sys.exit(1)
    new, found = release(db.getChip().getBlock())
    with open(sys.argv[2], "w") as out:
        out.write("".join(f"{name}\n" for name in found))
    print(f"eco_release: {len(found)} signal nets over {new} new cells")


if __name__ == "__main__":
    main()
