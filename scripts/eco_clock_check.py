#!/usr/bin/env python3
"""Compares the checker's markers on an ECO's start and result over the box of the nets that the ECO routed
(flow/eco_clock_check.tcl). A new marker at a clock net fails: the route held the clock wires as special wiring,
against which the router does not apply every rule. Other new markers are listed and not judged here, since the
router checked them against regular wires and passed them, and sign-off's routing check judges the whole die.
Markers on a tile's edge are left out, since the checker cuts the wires there. With --repair, the nets of the failing
markers are written to FILE, as signal and clock lines, and each failing marker's layer and box as a keepout line, for
the route stage's next check round (flow/eco_route_repair.tcl).

    python3 scripts/eco_clock_check.py START_REPORT RESULT_REPORT [--repair FILE]
"""
import argparse
import collections
import re
import sys

NAME = "eco_clock_check"
EDGE_UM = 0.05
MARKER = re.compile(
    r"violation type: (?P<type>.+)\n\s*srcs:(?P<sources>.*)\n\s*bbox = \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) - "
    r"\((?P<x2>[-\d.]+), (?P<y2>[-\d.]+)\) on Layer (?P<layer>\S+)"
)


def markers(path):
    text = open(path).read()
    found = []
    for match in MARKER.finditer(text):
        sources = tuple(sorted(match["sources"].split()))
        box = tuple(float(match[key]) for key in ("x1", "y1", "x2", "y2"))
        found.append((match["type"].strip(), match["layer"], sources, box))
    if text.count("violation type:") != len(found):
        raise ValueError(f"{path}: {text.count('violation type:') - len(found)} markers not read")
    return found


def nets_file(path):
    box, clocks, supplies, tiles = None, set(), set(), []
    for line in open(path):
        kind, _, rest = line.strip().partition(" ")
        if kind == "box":
            box = tuple(float(edge) for edge in rest.split())
        elif kind == "clock":
            clocks.add(rest)
        elif kind == "special":
            supplies.add(rest)
        elif kind == "tile":
            tiles.append(tuple(float(edge) for edge in rest.split()))
        elif line.strip():
            raise ValueError(f"{path}: line not read: {line.strip()}")
    if box is None or len(box) != 4:
        raise ValueError(f"{path}: no box")
    box = (box, tiles or [box])
    return box, clocks, supplies


def on_edge(marker, tiles):
    xs = {edge for tile in tiles for edge in (tile[0], tile[2])}
    ys = {edge for tile in tiles for edge in (tile[1], tile[3])}
    x1, y1, x2, y2 = marker[3]
    return (any(abs(x - edge) < EDGE_UM for x in (x1, x2) for edge in xs)
            or any(abs(y - edge) < EDGE_UM for y in (y1, y2) for edge in ys))


def compare(start, result, tiles, clocks):
    """New markers of the result, off the tiles' edges, and those of them at a clock net."""
    remaining = collections.Counter(start)
    new = []
    for marker in result:
        if remaining[marker]:
            remaining[marker] -= 1
        elif not on_edge(marker, tiles):
            new.append(marker)
    at_clock = [marker for marker in new if any(source[4:] in clocks for source in marker[2]
                                                if source.startswith("net:"))]
    return new, at_clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--repair")
    arguments = parser.parse_args()
    try:
        start = markers(arguments.start)
        result = markers(arguments.result)
        box, clocks, supplies = nets_file(arguments.result + ".nets")
        start_box, _, _ = nets_file(arguments.start + ".nets")
    except (OSError, ValueError) as error:
        print(f"{NAME}: {error}")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    if start_box != box:
        print(f"{NAME}: the start was checked over {start_box}, the result over {box}")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    box, tiles = box
    new, at_clock = compare(start, result, tiles, clocks)
    print(f"{NAME}: box {' '.join(f'{edge:.3f}' for edge in box)} um in {len(tiles)} tiles, {len(clocks)} clock nets")
    print(f"{NAME}: {len(start)} markers at the start, {len(result)} in the result, {len(new)} new off the tiles' edges,"
          f" {len(at_clock)} of them at a clock net")
    for kind, layer, sources, edges in new:
        judged = "at a clock net" if (kind, layer, sources, edges) in at_clock else "not judged"
        print(f"{NAME}: new {kind} on {layer} at {' '.join(f'{edge:.3f}' for edge in edges)}, {judged}:"
              f" {' '.join(sources)}")
    if arguments.repair:
        names = sorted({source[4:] for marker in at_clock for source in marker[2]
                        if source.startswith("net:") and source[4:] not in supplies})
        with open(arguments.repair, "w") as out:
            for name in names:
                out.write(f"{'clock' if name in clocks else 'signal'} {name}\n")
            for layer, edges in dict.fromkeys((marker[1], marker[3]) for marker in at_clock):
                out.write(f"keepout {layer} {' '.join(f'{edge:.4f}' for edge in edges)}\n")
    if at_clock:
        print(f"{NAME}: FAIL")
        sys.exit(1)
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
