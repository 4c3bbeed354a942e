import bisect
import os
import sys
import time

import odb
from openroad import Design, Tech

MARGIN = int(os.environ.get("ECO_HOLD_MARGIN", "6"))


class HoldError(Exception):
    pass


def elapsed(started, step):
    print(f"[hold] {step} after {time.time() - started:.0f} s", flush=True)


# GCELL WINDOW
class Window:
    """Gcells near the nets to route, as a set of (column, row)."""

    def __init__(self, block):
        grid = block.getGCellGrid()
        self.xs = sorted(grid.getGridX())
        self.ys = sorted(grid.getGridY())
        self.cells = set()

    def span(self, lines, low, high):
        first = max(0, bisect.bisect_right(lines, low) - 1)
        last = max(0, bisect.bisect_right(lines, high - 1) - 1)
        return range(first, last + 1)

    def columns(self, x1, x2):
        return self.span(self.xs, x1, x2)

    def rows(self, y1, y2):
        return self.span(self.ys, y1, y2)

    def add(self, x1, y1, x2, y2):
        for column in self.columns(x1, x2):
            for row in self.rows(y1, y2):
                self.cells.add((column, row))

    def grown(self, steps):
        other = Window.__new__(Window)
        other.xs, other.ys = self.xs, self.ys
        other.cells = {(c + dc, r + dr) for c, r in self.cells for dc in range(-steps, steps + 1)
                       for dr in range(-steps, steps + 1)}
        return other

    def touches(self, x1, y1, x2, y2):
        return any((c, r) in self.cells for c in self.columns(x1, x2) for r in self.rows(y1, y2))

    def holds(self, x1, y1, x2, y2):
        return all((c, r) in self.cells for c in self.columns(x1, x2) for r in self.rows(y1, y2))


# WIRE SHAPES
PATH, X, Y, RECT = 0, 4, 5, 14


def patches(wire):
    """Patch rectangles of a wire in order. The decoder's getRect has no binding that returns values, so the patches
    are read from the wire's own opcodes, where the router writes each as a new path, one point and the rectangle."""
    tech = wire.getBlock().getDb().getTech()
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 31 != RECT:
            continue
        if index < 3 or [wire.getOpcode(index - step) & 31 for step in (3, 2, 1)] != [PATH, X, Y]:
            raise HoldError(f"{wire.getNet().getName()}: patch at {index} does not follow a path and a point")
        layer = odb.dbTechLayer.getTechLayer(tech, wire.getData(index - 3))
        x, y = wire.getData(index - 2), wire.getData(index - 1)
        dx1, dy1, dx2, dy2 = (wire.getData(index + step) for step in range(4))
        found.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, (dx1, dy1, dx2, dy2)))
    return found


def wire_shapes(wire):
    """Segments and vias of a wire, then its patches, which the path iterator leaves out."""
    shapes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via, x, y, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x1, y1, x2, y2, _ in patches(wire):
        shapes.append(("box", layer, x1, y1, x2, y2))
    return shapes


def hold(net, window):
    """Moves a net's wire into special wiring inside the window and makes the net special."""
    wire = net.getWire()
    net.setSpecial()
    net.clearGuides()
    if wire is None:
        return 0
    swire = odb.dbSWire.create(net, "ROUTED")
    count = 0
    for shape in wire_shapes(wire):
        if shape[0] == "via":
            _, via, x, y, x1, y1, x2, y2 = shape
            if window.touches(x1, y1, x2, y2):
                odb.dbSBox.create(swire, via, x, y, "NONE")
                count += 1
        else:
            _, layer, x1, y1, x2, y2 = shape
            if window.touches(x1, y1, x2, y2):
                odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
                count += 1
    odb.dbWire.destroy(wire)
    return count


def release(block, nets, keep):
    """Signal nets with a wire on M1 or M2, or a via from either, over a new cell. A cell is taken as new when each
    of its signal pins is on a routed net, because a cell of the start keeps at least one wire of its own."""
    bucket = 2 * block.getDbUnitsPerMicron()
    cells = {}
    for net in nets:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            signal_nets = [other.getNet() for other in inst.getITerms()
                           if other.getNet() is not None and other.getNet().getSigType() == "SIGNAL"]
            if any(other.getName() not in keep for other in signal_nets):
                continue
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
        if net.isSpecial() or net.getName() in keep or net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            if shape[0] == "via":
                layer = shape[1].getBottomLayer().getName()
            else:
                layer = shape[1].getName()
            if layer in ("M1", "M2") and over_cell(*shape[-4:]):
                if not net.getGuides():
                    raise HoldError(f"{net.getName()} lies over a routed net's cell and has no route guides")
                found.append(net)
                break
    return found


# EXPORT
def export(net, out, block_vias, safe):
    """Writes a routed net as wire encoder steps and checks that it stays where the scratch block is complete."""
    wire = net.getWire()
    if wire is None:
        raise HoldError(f"{net.getName()} was not routed")
    for shape in wire_shapes(wire):
        if not safe.holds(*shape[-4:]):
            raise HoldError(f"{net.getName()} was routed outside the window at {shape[-4:]}, raise ECO_HOLD_MARGIN")
    out.write(f"net {net.getName()}\n")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    Op = odb.dbWireDecoder
    pending = None
    steps = []
    rects = [patch[-1] for patch in patches(wire)]
    while True:
        op = decoder.next()
        if op == Op.END_DECODE:
            break
        if op == Op.PATH:
            pending = ["path", decoder.getLayer().getName(), decoder.getWireType()]
            steps.append(pending)
        elif op == Op.JUNCTION:
            pending = ["junction", str(decoder.getJunctionValue()), decoder.getWireType()]
            steps.append(pending)
        elif op == Op.RULE:
            pending.append(decoder.getRule().getNonDefaultRule().getName())
        elif op == Op.POINT:
            x, y = decoder.getPoint()[:2]
            steps.append(["point", str(decoder.getJunctionId()), str(x), str(y)])
        elif op == Op.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            steps.append(["point", str(decoder.getJunctionId()), str(x), str(y), str(ext)])
        elif op == Op.VIA:
            via = decoder.getVia()
            block_vias.add(via)
            steps.append(["via", str(decoder.getJunctionId()), via.getName()])
        elif op == Op.TECH_VIA:
            steps.append(["techvia", str(decoder.getJunctionId()), decoder.getTechVia().getName()])
        elif op == Op.RECT:
            steps.append(["rect"] + [str(value) for value in rects.pop(0)])
        elif op == Op.ITERM:
            iterm = decoder.getITerm()
            steps.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif op == Op.BTERM:
            steps.append(["bterm", decoder.getBTerm().getName()])
        else:
            raise HoldError(f"{net.getName()}: wire step {op} is not carried over")
    for step in steps:
        out.write(" ".join(step) + "\n")
    out.write("end\n")


def main():
    started = time.time()
    work = os.environ["ECO_HOLD_DIR"]
    bottom, top = os.environ["ECO_HOLD_LAYERS"].split()

    # LOAD
    # Platform order: technology, standard cells, then the macros and other threshold voltages.
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.path.join(work, "hold_in.def"))
    block = design.getBlock()
    design.evalTclString(f"read_guides {os.path.join(work, 'hold_in.guide')}")
    with open(os.path.join(work, "hold_nets.txt")) as names:
        routed = [line.strip() for line in names if line.strip()]
    nets = []
    for name in routed:
        net = block.findNet(name)
        if net is None:
            raise HoldError(f"no net {name} in the scratch block")
        nets.append(net)
    keep = set(routed)
    elapsed(started, "load")

    # RELEASED NETS
    # Held wires on M1 and M2 over a cell of a routed net can leave its pins without access, and the router then
    # leaves shorts there that no pass clears. Such signal nets are routed again as well, along their own guides.
    # Clock nets stay held, so the tree keeps its wires.
    released = release(block, nets, keep)
    for net in released:
        odb.dbWire.destroy(net.getWire())
        keep.add(net.getName())
        nets.append(net)
    with open(os.path.join(work, "hold_released.txt"), "w") as out:
        out.write("".join(f"{net.getName()}\n" for net in released))
    print(f"[hold] {len(released)} nets over the routed nets' cells released", flush=True)

    # WINDOW
    # Cells and held wires further than MARGIN gcells from any guide of a routed net are dropped. Routed shapes must
    # end at least one gcell inside the window, so that every neighbour within spacing range was present.
    window = Window(block)
    for net in nets:
        for guide in net.getGuides():
            box = guide.getBox()
            window.add(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    safe = window.grown(MARGIN - 1)
    window = window.grown(MARGIN)
    dropped = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if not window.touches(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            odb.dbInst.destroy(inst)
            dropped += 1
    print(f"[hold] window of {len(window.cells)} gcells, {dropped} cells dropped", flush=True)

    # HELD NETS
    held = shapes = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in keep:
            continue
        shapes += hold(net, window)
        held += 1
    print(f"[hold] {held} nets held as special wiring with {shapes} shapes, {len(nets)} to route", flush=True)
    elapsed(started, "hold")

    # ROUTE
    # Tcl errors do not reach Python, so the status is read back.
    arguments = os.environ.get("ECO_HOLD_ROUTE_ARGS", "")
    # openroad -python does not apply -threads.
    design.evalTclString(f"set_thread_count {os.environ.get('ECO_HOLD_THREADS', '4')}")
    design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
    design.evalTclString(f"set hold_status [catch {{detailed_route {arguments}}} hold_message]")
    if design.evalTclString("set hold_status") != "0":
        raise HoldError(f"detailed_route failed: {design.evalTclString('set hold_message')}")
    elapsed(started, "route")

    # WIRES OUT
    block_vias = set()
    with open(os.path.join(work, "hold_wires.txt"), "w") as out:
        for net in nets:
            export(net, out, block_vias, safe)
        for via in sorted(block_vias, key=lambda via: via.getName()):
            boxes = [f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
                     for box in via.getBoxes()]
            out.write(f"blockvia {via.getName()} {' '.join(boxes)}\n")
    elapsed(started, "export")


if __name__ == "__main__":
    try:
        main()
    except HoldError as error:
        print(f"[ERROR] {error}", flush=True)
        sys.exit(1)
