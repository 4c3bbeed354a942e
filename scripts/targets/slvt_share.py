#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import database  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
DEFAULT = ROOT / "build/flow/results/asap7/pi0_rejector/base/3_place.odb"
LIMIT_PCT = 28.0
NAME = "slvt_share"


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(DEFAULT))
    arguments = parser.parse_args()
    try:
        odb = database.odb_module(__file__)
        block = database.load(odb, arguments.database)
    except database.DatabaseError as error:
        fail(str(error))

    flavours = collections.Counter()
    excluded = collections.Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            excluded["macros"] += 1
        elif database.physical_kind(master):
            excluded[database.physical_kind(master)] += 1
        else:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
            flavours[match.group(1) if match else "other"] += 1

    if flavours["other"]:
        fail(f"{flavours['other']} standard cells are not ASAP7 R, L or SL cells")
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cell in {arguments.database}")
    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{NAME}: {cells} standard cells: {flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT")
    print(f"{NAME}: not counted: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())))
    print(f"{NAME}: SLVT share {share:.1f}%, limit at most {LIMIT_PCT:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
