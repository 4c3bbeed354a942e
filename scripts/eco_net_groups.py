#!/usr/bin/env python3
"""Sorts the nets whose wires an ECO changed by the reason that the route stage gives them a new wire. A report for
the run records; it judges nothing and fails only when it cannot read its inputs.

    openroad -python -no_init -no_splash -exit scripts/eco_net_groups.py START FINAL OBJECTS REPORTS

START and FINAL are the databases before and after the ECO, OBJECTS and REPORTS the ECO's objects and reports
folders. The groups, in this order, a net counted in the first that holds it:
- new nets, routed for the first time;
- nets with other pins than at the start (the ECO's cells reach them);
- nets released over a new cell (flow/eco_release.py, objects eco_route_over_cells.txt) or by an earlier route
  attempt (objects eco_route_release.txt);
- signal nets at new markers at clock nets, which a check round routed again (reports eco_clock_check_round*.txt);
- the rest, which the router moved in its passes to clear its markers, with their distance from the nearest added
  cell, and how many of them a marker of the router's passes names (reports eco_route_drc*.rpt-<pass>.rpt, of the
  route, its antenna rounds and the check rounds), beside a held clock net or beside signal nets only.
"""
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "targets"))
import database  # noqa: E402
import eco_check  # noqa: E402

NAME = "eco_net_groups"


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def names_in(path):
    return {line.strip() for line in path.read_text().splitlines() if line.strip()}


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    start_path, final_path, objects, reports = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3]), \
        pathlib.Path(sys.argv[4])
    try:
        odb = database.odb_module(__file__)
        start = database.load(odb, start_path)
        final = database.load(odb, final_path)
    except database.DatabaseError as error:
        fail(str(error))
    over_cells = objects / "eco_route_over_cells.txt"
    if not over_cells.is_file():
        fail(f"missing {over_cells}")
    released = names_in(over_cells)
    attempts = objects / "eco_route_release.txt"
    if attempts.is_file():
        released |= names_in(attempts)
    rounds = sorted(reports.glob("eco_clock_check_round*.txt"))
    checked = set()
    for path in rounds:
        for line in path.read_text().splitlines():
            if "at a clock net:" in line:
                for net in re.findall(r"net:(\S+)", line):
                    checked.add(net.replace("\\", ""))

    beside_clock = set()
    at_marker = set()
    passes = sorted(reports.glob("eco_route_drc*.rpt-*.rpt"))
    if not passes:
        fail(f"no pass reports eco_route_drc*.rpt-*.rpt in {reports}")
    clock_names = {net.getName().replace("\\", "") for net in final.getNets() if net.getSigType() == "CLOCK"}
    for path in passes:
        for sources in re.findall(r"^\s*srcs:(.*)$", path.read_text(), re.MULTILINE):
            nets = [net.replace("\\", "") for net in re.findall(r"net:(\S+)", sources)]
            at_marker.update(nets)
            if any(net in clock_names for net in nets):
                beside_clock.update(net for net in nets if net not in clock_names)

    start_wires = eco_check.wires(odb, start)
    final_wires = eco_check.wires(odb, final)
    start_pins = eco_check.net_pins(start)
    final_pins = eco_check.net_pins(final)
    new = sorted(name for name in final_wires if name not in start_wires)
    changed = sorted(name for name in start_wires if name in final_wires and start_wires[name] != final_wires[name])
    groups = {"other pins": [], "released": [], "check round": [], "moved by the router": []}
    for name in changed:
        plain = name.replace("\\", "")
        if start_pins.get(name) != final_pins.get(name):
            groups["other pins"].append(name)
        elif name in released or plain in released:
            groups["released"].append(name)
        elif plain in checked and final_wires[name][0] != "CLOCK":
            groups["check round"].append(name)
        else:
            groups["moved by the router"].append(name)
    print(f"{NAME}: {len(changed)} nets with other wires, {len(new)} new nets; {len(released)} listed to route again,"
          f" {len(rounds)} check rounds")
    for group, names in groups.items():
        kinds = sorted({final_wires[name][0].lower() for name in names})
        print(f"{NAME}: {group}: {len(names)} ({', '.join(kinds) or 'none'})")

    # distance of each net that the router moved from the nearest added cell, over the net's start wire
    start_cells = {inst.getName() for inst in start.getInsts()}
    added = [inst.getBBox() for inst in final.getInsts() if inst.getName() not in start_cells]
    unit = final.getDbUnitsPerMicron()
    distances = []
    for name in groups["moved by the router"]:
        boxes = [shape[2:] for shape in database.wire_shapes(odb, start.findNet(name).getWire())]
        x1 = min(box[0] for box in boxes)
        y1 = min(box[1] for box in boxes)
        x2 = max(box[2] for box in boxes)
        y2 = max(box[3] for box in boxes)
        nearest = min((max(0, box.xMin() - x2, x1 - box.xMax()) + max(0, box.yMin() - y2, y1 - box.yMax())
                       for box in added), default=0)
        distances.append((nearest / unit, name))
    if distances:
        values = sorted(distance for distance, _ in distances)
        print(f"{NAME}: moved by the router, distance of the start wire's box from the nearest added cell:"
              f" median {statistics.median(values):.1f} um, largest {values[-1]:.1f} um,"
              f" {sum(value <= 5 for value in values)} within 5 um")
        plain = [name.replace("\\", "") for _, name in distances]
        named = sum(name in beside_clock for name in plain)
        others = sum(name in at_marker and name not in beside_clock for name in plain)
        print(f"{NAME}: moved by the router: of {len(plain)}, {named} named by a marker beside a held clock net and"
              f" {others} by markers beside signal nets only, in {len(passes)} pass reports")
        for distance, name in sorted(distances, reverse=True)[:5]:
            print(f"{NAME}:   {name} {distance:.1f} um")


if __name__ == "__main__":
    main()
