import os
import re
import sys

import odb

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
NARROW_CHANNEL_UM = 14.0
STACK_GAP_UM = 0.48
CLUSTER_SPAN_UM = 160.0
TOP_LAYER = "M7"
CHAINS = 16
SRAM = "fakeram_256x64"

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise SystemExit(f"FAIL  database: cannot read {path}")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def instance_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def clean(name):
    return name.replace("\\", "")


# UTILIZATION
def check_utilization(block, synthesized):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = 100.0 * instance_area(synthesized) / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
           f"{utilization:.1f}% of a {width:.2f} x {height:.2f} um core (target {UTILIZATION:.0f} +- "
           f"{UTILIZATION_TOLERANCE:.0f})")
    report(abs(width - height) < 0.01, "square core", f"{width:.2f} x {height:.2f} um")


# MACROS
def pin_edge(inst):
    """The side on which the SRAM's pins lie; they are on its left edge in R0."""
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(inst.getOrient(), "rotated")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def gap_east(block, box, boxes, core):
    nearest = core[2]
    for other in boxes:
        if other[0] >= box[2] - 0.01 and other[1] < box[3] and other[3] > box[1]:
            nearest = min(nearest, other[0])
    return nearest


def gap_west(block, box, boxes, core):
    nearest = core[0]
    for other in boxes:
        if other[2] <= box[0] + 0.01 and other[1] < box[3] and other[3] > box[1]:
            nearest = max(nearest, other[2])
    return nearest


def check_macros(block):
    core = box_um(block, block.getCoreArea())
    srams = macros(block)
    fifo = [inst for inst in srams if re.match(r"u_fifo\.g_slice\[\d+\]\.u_ram\.u_macro$", clean(inst.getName()))]
    lanes = [inst for inst in srams
             if re.match(r"g_lane\[\d+\]\.u_lane\.g_part\[\d+\]\.u_ram\.u_macro$", clean(inst.getName()))]
    report(len(fifo) == 5 and len(fifo) + len(lanes) == len(srams) and len(lanes) % 3 == 0, "macro count",
           f"{len(fifo)} FIFO and {len(lanes)} lane macros of {len(srams)} {SRAM}")
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in srams}

    placed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in srams)
    report(placed, "macros fixed", "every macro FIRM" if placed else "a macro is free to move")
    inside = [clean(inst.getName()) for inst in srams
              if not (boxes[inst.getName()][0] >= core[0] - 1e-3 and boxes[inst.getName()][1] >= core[1] - 1e-3
                      and boxes[inst.getName()][2] <= core[2] + 1e-3 and boxes[inst.getName()][3] <= core[3] + 1e-3)]
    report(not inside, "macros inside the core", ", ".join(inside) or "all")
    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                overlaps.append(f"{clean(first)} / {clean(second)}")
    report(not overlaps, "macro overlaps", ", ".join(overlaps) or "none")
    # Macros stacked in a column keep a gap, so that no pin near an edge meets the other macro's M4.
    stacked = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3:
                gap = max(b[1] - a[3], a[1] - b[3])
                if -1e-3 < gap < STACK_GAP_UM - 1e-3:
                    stacked.append(f"{clean(first)} / {clean(second)} ({gap:.3f} um)")
    report(not stacked, "gap between stacked macros", ", ".join(stacked) or f"every gap at least {STACK_GAP_UM} um")
    # Every signal pin's center on an M4 track, in every orientation.
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    origin, _, step = grid.getGridPatternY(0)
    off_track = []
    for inst in srams:
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        missed = sum(1 for box in pins if ((box.yMin() + box.yMax()) // 2 - origin) % step)
        if missed:
            off_track.append(f"{clean(inst.getName())} ({inst.getOrient()}, {missed} of {len(pins)} pins)")
    report(not off_track, "macro pins on M4 tracks", ", ".join(off_track) or "every signal pin on a track")

    # Pin edges face a channel: never the core edge, never an abutting macro.
    facing = []
    all_boxes = list(boxes.values())
    for inst in srams:
        box = boxes[inst.getName()]
        edge = pin_edge(inst)
        if edge == "east":
            channel = gap_east(block, box, all_boxes, core) - box[2]
        elif edge == "west":
            channel = box[0] - gap_west(block, box, all_boxes, core)
        else:
            channel = 0.0
        if channel < 4.0:
            facing.append(f"{clean(inst.getName())} ({inst.getOrient()}, {channel:.1f} um)")
    report(not facing, "macro pin edges face channels", ", ".join(facing) or "every pin edge has a channel")

    # FIFO: two columns whose pin edges face each other across the 16 um channel.
    columns = {}
    for inst in fifo:
        columns.setdefault(round(boxes[inst.getName()][0], 2), []).append(inst)
    ok = len(columns) == 2 and sorted(len(column) for column in columns.values()) == [2, 3]
    if ok:
        outer, inner = (columns[x] for x in sorted(columns))
        channel = boxes[inner[0].getName()][0] - boxes[outer[0].getName()][2]
        ok = (all(pin_edge(inst) == "east" for inst in outer) and all(pin_edge(inst) == "west" for inst in inner)
              and channel >= NARROW_CHANNEL_UM)
        left, right = boxes[outer[0].getName()][2], boxes[inner[0].getName()][0]
        bottom = min(boxes[inst.getName()][1] for inst in inner)
        top = max(boxes[inst.getName()][3] for inst in inner)
        channel_rows = [row for row in block.getRows()
                        if box_um(block, row.getBBox())[0] < right and box_um(block, row.getBBox())[2] > left
                        and bottom < box_um(block, row.getBBox())[1] < top]
        ok = ok and len(channel_rows) > 0
        detail = (f"columns of {len(outer)} and {len(inner)}, {channel:.1f} um channel with {len(channel_rows)} rows "
                  f"beside the inner column")
    else:
        detail = f"{len(columns)} columns"
    report(ok, "FIFO columns face their channel", detail)

    # Lanes: the first half on the north edge, the rest on the south edge.
    lane_numbers = sorted({int(re.search(r"g_lane\[(\d+)\]", clean(inst.getName())).group(1)) for inst in lanes})
    north_lanes = lane_numbers[:(len(lane_numbers) + 1) // 2]
    wrong = []
    for inst in lanes:
        lane = int(re.search(r"g_lane\[(\d+)\]", clean(inst.getName())).group(1))
        box = boxes[inst.getName()]
        at_edge = abs(box[3] - core[3]) < 0.1 if lane in north_lanes else abs(box[1] - core[1]) < 0.1
        if not at_edge:
            wrong.append(clean(inst.getName()))
    report(not wrong, "lane macros on their edge", ", ".join(wrong) or f"lanes {north_lanes} north, the rest south")
    return boxes, core


# BLOCKAGES AND ROWS
def check_blockages(block, boxes, core, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    intruding = []
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        for name, macro in boxes.items():
            if (box[0] < macro[2] + halo_x - 0.01 and box[2] > macro[0] - halo_x + 0.01
                    and box[1] < macro[3] + halo_y - 0.01 and box[3] > macro[1] - halo_y + 0.01):
                intruding.append(f"{row.getName()} at {clean(name)}")
    report(halo_x > 0 and halo_y > 0 and not intruding, "macro keep-out",
           ", ".join(intruding[:4]) or f"no row within {halo_x} x {halo_y} um of a macro")

    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    missing = []
    channels = 0
    all_boxes = list(boxes.values())
    for box in all_boxes:
        east = gap_east(block, box, all_boxes, core)
        width = east - box[2]
        if 0.01 < width < NARROW_CHANNEL_UM:
            channels += 1
            covered = any(blocked[0] <= box[2] + 0.01 and blocked[2] >= east - 0.01 and blocked[1] <= box[1] + 0.01
                          and blocked[3] >= box[3] - 0.01 for blocked in blockages)
            if not covered:
                missing.append(f"{box[2]:.1f}-{east:.1f} x {box[1]:.1f}-{box[3]:.1f}")
    report(not missing, "blockages in narrow channels",
           ", ".join(missing) or f"{channels} channels under {NARROW_CHANNEL_UM:.0f} um, each blocked")

    narrow_rows = []
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        if box[2] - box[0] < NARROW_CHANNEL_UM:
            narrow_rows.append(f"{row.getName()} ({box[2] - box[0]:.1f} um)")
    report(not narrow_rows, "no row under 14 um", ", ".join(narrow_rows[:5]) or "none")

    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            row_y = inst.getBBox().yMin()
            taps[row_y] = taps.get(row_y, 0) + 1
    untapped = [row.getName() for row in block.getRows() if row.getBBox().yMin() not in taps]
    report(not untapped, "every row has taps", ", ".join(untapped[:5]) or f"{sum(taps.values())} taps")


# PINS
def check_pins(block, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    fifo_right = core[0] + 2 * 16.72 + 16.0
    rules = [
        ("cluster port", r"clu_", "west", "M6", (middle_y - CLUSTER_SPAN_UM / 2, middle_y + CLUSTER_SPAN_UM / 2)),
        ("decision port", r"dec_", "east", None, (middle_y - 25, middle_y + 25)),
        ("register port", r"rp_", "south", None, (core[0], fifo_right)),
        ("scan ports", r"scan_", "south", None, (core[0], fifo_right)),
        ("register clock and reset", r"(clk_reg|rst_reg_n)$", "south", None, (core[0], fifo_right + 10)),
        ("core clock and reset", r"(clk_core|rst_core_n)$", "south", None, (middle_x - 5, middle_x + 5)),
    ]
    top_level = int(re.sub(r"\D", "", settings.get("MAX_ROUTING_LAYER", "M0")) or 0)
    for name, pattern, edge, layer, span in rules:
        bad = []
        count = 0
        for bterm in block.getBTerms():
            if not re.match(pattern, bterm.getName()):
                continue
            count += 1
            pins = bterm.getBPins()
            if not pins or pins[0].getPlacementStatus() == "NONE":
                bad.append(f"{bterm.getName()} unplaced")
                continue
            shape = pins[0].getBoxes()[0]
            box = box_um(block, shape)
            where = {"west": box[0] <= die[0] + 0.01, "east": box[2] >= die[2] - 0.01,
                     "south": box[1] <= die[1] + 0.01, "north": box[3] >= die[3] - 0.01}[edge]
            along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            pin_layer = shape.getTechLayer().getName()
            if not where or not span[0] <= along <= span[1]:
                bad.append(f"{bterm.getName()} at {along:.1f}")
            elif layer and pin_layer != layer:
                bad.append(f"{bterm.getName()} on {pin_layer}")
            elif int(pin_layer[1:]) > top_level:
                bad.append(f"{bterm.getName()} on {pin_layer}, above {settings.get('MAX_ROUTING_LAYER')}")
        report(count > 0 and not bad, f"pins: {name}",
               ", ".join(bad[:4]) or f"{count} pins on the {edge} edge, {span[0]:.1f} to {span[1]:.1f} um"
               + (f" on {layer}" if layer else ""))


# SETTINGS
def check_settings(settings):
    report(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, "MAX_ROUTING_LAYER",
           f"{settings.get('MAX_ROUTING_LAYER', 'unset')} (target {TOP_LAYER})")
    report(settings.get("CORE_UTILIZATION_TARGET") == f"{UTILIZATION:.0f}", "utilization setting",
           f"CORE_UTILIZATION_TARGET = {settings.get('CORE_UTILIZATION_TARGET', 'unset')}")


# SCAN
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def check_scan(block):
    plain = []
    synchronizers = []
    scan = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = clean(inst.getName())
        if re.match(r"DFF", master):
            if re.search(r"(^|\.)u_\w*sync\.meta_q", name):
                synchronizers.append(name)
            else:
                plain.append(name)
        elif master.startswith("SDFH"):
            if re.search(r"(^|\.)u_\w*sync\.meta_q", name):
                plain.append(f"{name} (synchronizer first stage on scan)")
            scan.append(inst)
    report(bool(scan) and not plain, "scan flop swap",
           f"{len(scan)} SDFH, {len(synchronizers)} synchronizer first stages plain"
           + (f"; not swapped: {', '.join(plain[:4])}" if plain else ""))

    enable = block.findBTerm("scan_en").getNet()
    loose = [clean(inst.getName()) for inst in scan
             if inst.findITerm("SE").getNet() is None or not reaches_port(inst.findITerm("SE").getNet(), enable)]
    report(not loose, "scan enable", ", ".join(loose[:4]) or "every SE reaches scan_en")

    stitched = [inst for inst in scan if source_of(inst.findITerm("SI").getNet()) != inst.findITerm("QN")]
    if not stitched:
        print("OPEN  scan chains: not stitched yet (every SI still takes its own QN)")
        return
    lengths = []
    unended = []
    for chain in range(CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        seen = set()
        while net is not None:
            sink = scan_sink(net)
            if sink is None or sink.getName() in seen:
                break
            seen.add(sink.getName())
            if sink.getMaster().getName().startswith("SDFH"):
                length += 1
            outputs = [iterm for iterm in sink.getITerms() if iterm.isOutputSignal()]
            last = outputs[0].getNet() if outputs else None
            net = last
        lengths.append(length)
        if length and not reaches_bterm(last, f"scan_out[{chain}]"):
            unended.append(chain)
    balanced = max(lengths) - min(lengths) <= 1 and sum(lengths) == len(scan) and not unended
    report(balanced, "scan chains", f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
           f"{sum(lengths)} of {len(scan)} scan flops"
           + (f"; chains {unended} do not end on their scan_out" if unended else ", each ending on its scan_out"))


def scan_sink(net):
    """The scan flop or lockup latch that a chain net reaches, through buffers only."""
    pending, visited = [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI" or (master.startswith("DLL") and iterm.getMTerm().getName() == "D"):
                return iterm.getInst()
            if master.startswith(("BUF", "HB")) and iterm.isInputSignal():
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0].getNet()
                if output is not None:
                    pending.append(output)
    return None


def reaches_bterm(net, port):
    pending, visited = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName().startswith(("BUF", "HB")) and iterm.isInputSignal():
                pending.append([term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0].getNet())
    return False


def source_of(net):
    """The first driver that is not a buffer or an inverter, or the port that drives the net."""
    for _ in range(32):
        if net is None or net.getBTerms():
            return None
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
            return source
        net = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()][0].getNet()
    return None


def reaches_port(net, port_net):
    for _ in range(32):
        if net == port_net:
            return True
        source = driver(net)
        if source is None:
            return False
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return False
        net = inputs[0].getNet()
    return False


# CLOCK GATES
def check_gating(block):
    """Every flop and macro clock pin reaches a clock port through exactly one ICG, and buffers or inverters."""
    wrong = []
    counted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        clock = inst.findITerm("CLK") or inst.findITerm("clk")
        if clock is None or master.getName().startswith("ICG") or not (master.isBlock() or "DFF" in master.getName()
                                                                      or master.getName().startswith("SDFH")):
            continue
        counted += 1
        gates = 0
        net = clock.getNet()
        reached = None
        for _ in range(64):
            if net is None:
                break
            if net.getBTerms():
                reached = net.getBTerms()[0].getName()
                break
            source = driver(net)
            if source is None:
                break
            cell = source.getInst().getMaster().getName()
            if cell.startswith("ICG"):
                gates += 1
                net = source.getInst().findITerm("CLK").getNet()
            elif cell.startswith(("BUF", "INV", "CKINV", "HB")):
                net = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()][0].getNet()
            else:
                break
        if reached not in ("clk_core", "clk_reg") or gates != 1:
            wrong.append(f"{clean(inst.getName())} ({gates} gates, reaches {reached})")
    report(counted > 0 and not wrong, "one clock gate level",
           ", ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "")
           or f"{counted} flop and macro clock pins, each behind exactly one ICG")


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: openroad -python -exit scripts/check_floorplan.py PLACED_ODB [SYNTH_ODB]")
    placed_path = sys.argv[1]
    synth_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "1_synth.odb")
    settings = flow_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"))
    block = load(placed_path)
    synthesized = load(synth_path)

    check_settings(settings)
    check_utilization(block, synthesized)
    boxes, core = check_macros(block)
    check_blockages(block, boxes, core, settings)
    check_pins(block, settings)
    check_scan(block)
    check_gating(block)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} items ({', '.join(failures)})")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
