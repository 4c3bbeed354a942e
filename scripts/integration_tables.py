#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "targets"))
import database  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
NAME = "integration_tables"
EDGES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
CORNERS = (("slow", "SS"), ("fast", "FF"))


class TableError(Exception):
    pass


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def um(value):
    return f"{value:.3f}"


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines


def span(values):
    low, high = min(values), max(values)
    return um(low) if abs(high - low) < 0.0005 else f"{um(low)} to {um(high)}"


# SIGNAL PINS
def position(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def edge_of(box, die):
    """Edge of the die that the pin shape touches, and the pin's position on that edge (um)."""
    x_low, y_low, x_high, y_high = box
    die_x, die_y = die
    touching = []
    if x_low <= 0:
        touching.append(("west", 0.0, (y_low + y_high) / 2))
    if x_high >= die_x:
        touching.append(("east", die_x, (y_low + y_high) / 2))
    if y_low <= 0:
        touching.append(("south", (x_low + x_high) / 2, 0.0))
    if y_high >= die_y:
        touching.append(("north", (x_low + x_high) / 2, die_y))
    if len(touching) != 1:
        return None
    return touching[0]


def signal_pins(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_um = (die.xMax() / scale, die.yMax() / scale)
    if die.xMin() != 0 or die.yMin() != 0:
        raise TableError(f"die does not start at the origin ({die.xMin()}, {die.yMin()})")
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise TableError(f"pin {name} has {len(boxes)} shapes, not one")
        box = boxes[0]
        shape = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
        placed = edge_of(shape, die_um)
        if placed is None:
            raise TableError(f"pin {name} at ({um(shape[0])}, {um(shape[1])}) does not sit on exactly one die edge")
        edge, x, y = placed
        pins.append({
            "name": name,
            "direction": DIRECTIONS.get(bterm.getIoType(), bterm.getIoType().lower()),
            "edge": edge,
            "layer": box.getTechLayer().getName(),
            "x": x,
            "y": y,
            "width": shape[2] - shape[0],
            "height": shape[3] - shape[1],
        })
    if not pins:
        raise TableError("no signal pin in the database")
    return sorted(pins, key=lambda pin: (EDGES.index(pin["edge"]), position(pin), pin["name"]))


def port_rows(pins):
    """One row for each port, its bits gathered from the pins."""
    ports = {}
    for pin in pins:
        ports.setdefault(re.sub(r"\[\d+\]$", "", pin["name"]), []).append(pin)
    rows = []
    for port, group in ports.items():
        places = sorted(position(pin) for pin in group)
        for field in ("direction", "edge", "layer"):
            if len({pin[field] for pin in group}) != 1:
                raise TableError(f"the bits of {port} differ in {field}")
        shapes = sorted({f"{pin['width']:.3f} x {pin['height']:.3f}" for pin in group})
        rows.append((EDGES.index(group[0]["edge"]), places[0],
                     [f"``{port}``", group[0]["direction"], len(group), group[0]["edge"], group[0]["layer"],
                      um(places[0]), um(places[-1]), ", ".join(shapes)]))
    return [row for _, _, row in sorted(rows, key=lambda row: row[:2])]


def pin_rows(pins):
    return [[f"``{pin['name']}``", pin["direction"], pin["edge"], pin["layer"], um(pin["x"]), um(pin["y"])]
            for pin in pins]


# SUPPLY PINS
def supply_pins(block):
    scale = block.getDbUnitsPerMicron()
    rails = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rails.setdefault(bterm.getName(), []).append({
                    "layer": box.getTechLayer().getName(),
                    "x_low": box.xMin() / scale,
                    "x_high": box.xMax() / scale,
                    "y_low": box.yMin() / scale,
                    "y_high": box.yMax() / scale,
                })
    if not rails:
        raise TableError("no supply pin in the database")
    return rails


def supply_rows(rails):
    rows = []
    for rail in sorted(rails):
        for layer in sorted({strap["layer"] for strap in rails[rail]}):
            straps = sorted((strap for strap in rails[rail] if strap["layer"] == layer),
                            key=lambda strap: strap["x_low"])
            vertical = all(strap["y_high"] - strap["y_low"] > strap["x_high"] - strap["x_low"] for strap in straps)
            if not vertical:
                raise TableError(f"{rail} pins on {layer} are not all vertical straps")
            centers = [(strap["x_low"] + strap["x_high"]) / 2 for strap in straps]
            pitches = [later - earlier for earlier, later in zip(centers, centers[1:])]
            rows.append([rail, layer, len(straps), span([strap["x_high"] - strap["x_low"] for strap in straps]),
                         span(pitches) if pitches else "none", um(centers[0]), um(centers[-1]),
                         f"{um(min(strap['y_low'] for strap in straps))} to "
                         f"{um(max(strap['y_high'] for strap in straps))}"])
    return rows


def feed_points(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise TableError(f"cannot read the feed points of {path}: {error}")
    points = {}
    for rail, entries in sources.items():
        for entry in entries:
            if len(entry) != 3:
                raise TableError(f"{path}: {rail} point {entry} is not [layer, x, y]")
            layer, x, y = entry
            points.setdefault(rail, []).append((layer, float(x), float(y)))
    if not points:
        raise TableError(f"{path} has no feed point")
    return points


def feed_rows(points, rails):
    """Feed points grouped by the supply pin they land on. A point on no pin of its own rail stops the tables."""
    unfed = sorted(set(rails) - set(points))
    if unfed:
        raise TableError(f"no feed point on {', '.join(unfed)}")
    rows = []
    for rail in sorted(points):
        by_pin = {}
        for layer, x, y in points[rail]:
            landing = [strap for strap in rails.get(rail, []) if strap["layer"] == layer
                       and strap["x_low"] <= x <= strap["x_high"] and strap["y_low"] <= y <= strap["y_high"]]
            if not landing:
                raise TableError(f"{rail} feed point ({um(x)}, {um(y)}) on {layer} lies on no {rail} pin")
            center = (landing[0]["x_low"] + landing[0]["x_high"]) / 2
            by_pin.setdefault((layer, center), []).append(y)
        for (layer, center), heights in sorted(by_pin.items()):
            rows.append([rail, layer, um(center), len(heights), ", ".join(f"{y:g}" for y in sorted(heights))])
    return rows


# CLOCKS
def clock_report(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read the clock report {path}: {error}")
    clocks = {}
    for match in re.finditer(r"^clock_skew: (\S+) at \S+, (\d+) registers", text, re.M):
        clocks[match.group(1)] = {"registers": int(match.group(2))}
    # The skew over all sinks, macros moved by their planned lead, is left out: the registers set the budgets.
    for match in re.finditer(r"^clock_skew: (\S+) (earliest|latest|skew) ([-\d.]+) ps (at|over registers)", text, re.M):
        if match.group(1) in clocks:
            clocks[match.group(1)][match.group(2)] = float(match.group(3))
    groups = {}
    for match in re.finditer(r"^(\S+)\s+(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", text, re.M):
        if match.group(1) in clocks:
            groups[match.group(2)] = (match.group(1), int(match.group(3)), *map(float, match.groups()[3:]))
    macros = {}
    for match in re.finditer(r"^(\S+)\s+(\S+)\s+([-\d.]+)\s+(\d+)\s+([-\d.]+)\s+([-+\d.]+)(\s+\w+)?\s*$", text, re.M):
        if match.group(2) in clocks:
            macros[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(6)))
    if not clocks or any(len(figures) != 4 for figures in clocks.values()):
        raise TableError(f"{path} lacks the earliest, latest and skew lines of its clocks")
    if not groups:
        raise TableError(f"{path} has no group latency table")
    for clock, figures in clocks.items():
        counted = sum(group[1] for group in groups.values() if group[0] == clock)
        if counted != figures["registers"]:
            raise TableError(f"{path}: the groups of {clock} hold {counted} registers, not {figures['registers']}")
        figures["mean"] = sum(group[1] * group[2] for group in groups.values() if group[0] == clock) / counted
    if not re.search(r"^clock_skew: (PASS|FAIL)\s*$", text, re.M):
        raise TableError(f"{path} has no verdict line, so the script did not finish")
    return {"clocks": clocks, "groups": groups, "macros": macros}


def clock_rows(reports):
    rows = []
    slow = reports["slow"]["clocks"]
    for clock in sorted(slow):
        for corner, label in CORNERS:
            figures = reports[corner]["clocks"].get(clock)
            if figures is None:
                raise TableError(f"clock {clock} is missing from the {corner} report")
            macros = [macro for macro in reports[corner]["macros"].values() if macro[0] == clock]
            arrivals = f"{min(m[1] for m in macros):.1f} to {max(m[1] for m in macros):.1f}" if macros else "none"
            leads = f"{min(m[2] for m in macros):+.1f} to {max(m[2] for m in macros):+.1f}" if macros else "none"
            rows.append([f"``{clock}``", label, figures["registers"], f"{figures['earliest']:.1f}",
                         f"{figures['mean']:.1f}", f"{figures['latest']:.1f}", f"{figures['skew']:.1f}",
                         len(macros), arrivals, leads])
    return rows


def group_rows(reports):
    slow, fast = reports["slow"]["groups"], reports["fast"]["groups"]
    if set(slow) != set(fast):
        raise TableError(f"the slow and fast reports list different gates: {sorted(set(slow) ^ set(fast))}")
    rows = []
    for gate in sorted(slow, key=lambda name: (slow[name][0], name)):
        clock, registers = slow[gate][:2]
        rows.append([f"``{gate}``", f"``{clock}``", registers, *(f"{value:.1f}" for value in slow[gate][2:]),
                     *(f"{value:.1f}" for value in fast[gate][2:])])
    return rows


# OUTPUT
def part(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("results", help="results folder with 6_final.odb, or a database file")
    parser.add_argument("reports", help="reports folder with final_skew_slow.txt and final_skew_fast.txt")
    parser.add_argument("--run", required=True, help="run that made the results, named in every caption")
    parser.add_argument("--sources", default=str(ROOT / "signoff/pi0_rejector.sources.toml"),
                        help="feed points of the drop analysis that was run on these results")
    parser.add_argument("--out", default=str(ROOT / "doc/integration_pins.rst"))
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.results)
    if path.is_dir():
        path = path / "6_final.odb"
    try:
        odb = database.odb_module(__file__)
        block = database.load(odb, path)
        pins = signal_pins(block)
        rails = supply_pins(block)
        supplies = supply_rows(rails)
        feeds = feed_rows(feed_points(arguments.sources), rails)
        reports = {corner: clock_report(pathlib.Path(arguments.reports) / f"final_skew_{corner}.txt")
                   for corner, _ in CORNERS}
        clocks = clock_rows(reports)
        groups = group_rows(reports)
    except (database.DatabaseError, TableError) as error:
        fail(str(error))

    run = arguments.run
    lines = [f".. Generated by scripts/integration_tables.py from the final database and clock reports of {run}.",
             "   Do not edit. Run the script again on the results of a new run.", ""]
    lines += part("ports", list_table(
        f"Ports by edge ({run})",
        ["port", "direction", "bits", "edge", "layer", "first (um)", "last (um)", "pin shape (um)"], port_rows(pins)))
    lines += part("supply-pins", list_table(
        f"Supply pins ({run})",
        ["rail", "layer", "straps", "width (um)", "pitch (um)", "first x (um)", "last x (um)", "y (um)"], supplies))
    feed_count = sum(row[3] for row in feeds)
    lines += part("feed-points", list_table(
        f"Feed points of the drop analysis on the supply pins ({run}, {feed_count} points)",
        ["rail", "layer", "pin x (um)", "points", "y (um)"], feeds, widths=[8, 8, 12, 8, 64]))
    lines += part("clock-ports", list_table(
        f"Clock arrival from the clock port at the register and macro clock pins, extracted parasitics ({run})",
        ["clock", "corner", "registers", "earliest (ps)", "mean (ps)", "latest (ps)", "skew (ps)", "macros",
         "macro pins (ps)", "macro lead (ps)"], clocks))
    lines += part("clock-groups", list_table(
        f"Mean, earliest and latest clock arrival by root gate ({run})",
        ["root gate", "clock", "registers", "SS mean (ps)", "SS min (ps)", "SS max (ps)", "FF mean (ps)",
         "FF min (ps)", "FF max (ps)"], groups))
    lines += part("pin-list", list_table(
        f"Signal pins by edge and position ({run})",
        ["pin", "direction", "edge", "layer", "x (um)", "y (um)"], pin_rows(pins)))

    output = pathlib.Path(arguments.out)
    output.write_text("\n".join(lines))
    edges = sorted({pin["edge"] for pin in pins}, key=EDGES.index)
    straps = sum(row[2] for row in supplies)
    print(f"{NAME}: {len(pins)} signal pins on {', '.join(edges)}; {straps} supply straps; {feed_count} feed points, "
          f"all on a pin of their rail; {len(groups)} root gates")
    print(f"{NAME}: written to {output}")


if __name__ == "__main__":
    main()
