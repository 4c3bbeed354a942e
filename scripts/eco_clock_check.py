#!/usr/bin/env python3
"""Compares the checker's markers on an ECO's start and result over the box of the nets that the ECO routed
(flow/eco_clock_check.tcl). Every marker of the result that the start does not have fails, and those at a clock net
are named. Markers on the box's edge are left out, since the checker cuts the wires there.

    python3 scripts/eco_clock_check.py START_REPORT RESULT_REPORT
"""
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
    box, clocks = None, set()
    for line in open(path):
        kind, _, rest = line.strip().partition(" ")
        if kind == "box":
            box = tuple(float(edge) for edge in rest.split())
        elif kind == "clock":
            clocks.add(rest)
        elif line.strip():
            raise ValueError(f"{path}: line not read: {line.strip()}")
    if box is None or len(box) != 4:
        raise ValueError(f"{path}: no box")
    return box, clocks


def on_edge(marker, box):
    x1, y1, x2, y2 = marker[3]
    return (abs(x1 - box[0]) < EDGE_UM or abs(y1 - box[1]) < EDGE_UM or abs(x2 - box[2]) < EDGE_UM
            or abs(y2 - box[3]) < EDGE_UM)


def compare(start, result, box, clocks):
    """New markers of the result, off the box's edge, and those of them at a clock net."""
    remaining = collections.Counter(start)
    new = []
    for marker in result:
        if remaining[marker]:
            remaining[marker] -= 1
        elif not on_edge(marker, box):
            new.append(marker)
    at_clock = [marker for marker in new if any(source[4:] in clocks for source in marker[2]
                                                if source.startswith("net:"))]
    return new, at_clock


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        start = markers(sys.argv[1])
        result = markers(sys.argv[2])
        box, clocks = nets_file(sys.argv[2] + ".nets")
        start_box, _ = nets_file(sys.argv[1] + ".nets")
    except (OSError, ValueError) as error:
        print(f"{NAME}: {error}")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    if start_box != box:
        print(f"{NAME}: the start was checked over {start_box}, the result over {box}")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    new, at_clock = compare(start, result, box, clocks)
    print(f"{NAME}: box {' '.join(f'{edge:.3f}' for edge in box)} um, {len(clocks)} clock nets")
    print(f"{NAME}: {len(start)} markers at the start, {len(result)} in the result, {len(new)} new off the box's edge,"
          f" {len(at_clock)} of them at a clock net")
    for kind, layer, sources, edges in new:
        print(f"{NAME}: new {kind} on {layer} at {' '.join(f'{edge:.3f}' for edge in edges)}: {' '.join(sources)}")
    if new:
        print(f"{NAME}: FAIL")
        sys.exit(1)
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
