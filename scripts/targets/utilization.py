#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import database  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
RESULTS = ROOT / "build/flow/results/asap7/pi0_rejector/base"
TARGET_PCT = 46.0
TOLERANCE_PCT = 1.0
STEP_UM = 1.08
NAME = "utilization"


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def outline_side(cell_area, macro_count, macro_area):
    # The side is a whole number of 1.08 um steps (four rows, twenty sites), the one nearest the target.
    exact = math.sqrt((cell_area + macro_area) / (TARGET_PCT / 100.0))
    steps = min((math.floor(exact / STEP_UM), math.ceil(exact / STEP_UM)),
                key=lambda count: abs(100.0 * (cell_area + macro_area) / (count * STEP_UM) ** 2 - TARGET_PCT))
    side = steps * STEP_UM
    print(f"{NAME}: cells at synthesis {cell_area:.2f} um2, {macro_count} macros {macro_area:.2f} um2")
    print(f"{NAME}: core side at {TARGET_PCT:.0f}% sqrt({cell_area + macro_area:.2f} / {TARGET_PCT / 100:.2f})"
          f" = {exact:.2f} um, nearest multiple of {STEP_UM} um {side:.2f} um"
          f" ({100.0 * (cell_area + macro_area) / side ** 2:.2f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(RESULTS / "3_place.odb"))
    parser.add_argument("--synth", default=str(RESULTS / "1_synth.odb"))
    parser.add_argument("--side", action="store_true", help="print the core side for the target from --synth alone")
    arguments = parser.parse_args()
    try:
        odb = database.odb_module(__file__)
        synthesized = database.load(odb, arguments.synth)
        placed = synthesized if arguments.side else database.load(odb, arguments.database)
    except database.DatabaseError as error:
        fail(str(error))

    # utilization = (standard cell area at synthesis + macro area) / core area
    cell_area = sum(database.area_um2(synthesized, instance.getMaster()) for instance in synthesized.getInsts()
                    if not instance.getMaster().isBlock() and not database.physical_kind(instance.getMaster()))
    macros = [instance for instance in placed.getInsts() if instance.getMaster().isBlock()]
    macro_area = sum(database.area_um2(placed, instance.getMaster()) for instance in macros)
    if arguments.side:
        outline_side(cell_area, len(macros), macro_area)
        return
    core = placed.getCoreArea()
    scale = placed.getDbUnitsPerMicron()
    core_area = core.dx() / scale * core.dy() / scale
    if cell_area == 0 or core_area == 0:
        fail(f"no cell area ({cell_area:.1f} um2) or no core ({core_area:.1f} um2)")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    verdict = "PASS" if abs(utilization - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
    print(f"{NAME}: cells at synthesis {cell_area:.2f} um2, {len(macros)} macros {macro_area:.2f} um2, "
          f"core {core.dx() / scale:.2f} x {core.dy() / scale:.2f} um = {core_area:.2f} um2")
    print(f"{NAME}: (cells at synthesis + macros) / core = {utilization:.2f}%, "
          f"target {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
