#!/usr/bin/env python3
"""Writes the 25 um tiles that hold a wire which an ECO changed or added, as dbu boxes a line, for the check against
the held clock wires (flow/eco_clock_check.tcl). Wires are compared shape by shape with the start, as by
scripts/eco_check.py, with the count of the router's patch rectangles, since the router can encode an unchanged
wire anew.

    openroad -python -no_init -no_splash -exit scripts/eco_changed_tiles.py START RESULT OUTPUT
"""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "targets"))
import database  # noqa: E402
import eco_check  # noqa: E402

TILE_UM = 25


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    odb = database.odb_module(__file__)
    start = database.load(odb, sys.argv[1])
    result = database.load(odb, sys.argv[2])
    start_wires = eco_check.wires(odb, start)
    tile = TILE_UM * result.getDbUnitsPerMicron()
    tiles = set()
    changed = 0
    for net in result.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        shapes = database.wire_shapes(odb, wire)
        compared = [shape[1:] for shape in shapes] + [("patch",)] * database.wire_patches(odb, wire)
        if start_wires.get(net.getName(), (None, None))[1] == tuple(sorted(compared)):
            continue
        changed += 1
        for _, _, x1, y1, x2, y2 in shapes:
            for column in range(x1 // tile, x2 // tile + 1):
                for row in range(y1 // tile, y2 // tile + 1):
                    tiles.add((column, row))
    with open(sys.argv[3], "w") as out:
        for column, row in sorted(tiles):
            out.write(f"{column * tile} {row * tile} {(column + 1) * tile} {(row + 1) * tile}\n")
    print(f"eco_changed_tiles: {changed} nets with changed or new wires in {len(tiles)} tiles of {TILE_UM} um")
    if not tiles:
        sys.exit("eco_changed_tiles: no changed wire")


if __name__ == "__main__":
    main()
