"""Run the platform's rule deck on the supply grid of a placed block, over the whole die.

Run with: $PYTHON_EXE scripts/grid_drc.py BLOCK.gds WORK_FOLDER

The GDS is streamed from the placed database, before any signal is routed, so every shape from M4 up is the grid's,
a macro pin or a via onto one. Only the metal and via layers from M4 to M9 are kept, and the deck runs on them over
the whole die at once. Every
marker fails the check, except those of the via array rules (V4.M5.AUX.2 to V7.M8.AUX.2), which every grid of wide
straps breaks and sign-off does not judge.
"""
import collections
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree

import klayout.db

FIRST_LAYER = 40
LAST_LAYER = 95
DECK = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"
UNJUDGED = {f"V{n}.M{n + 1}.AUX.2" for n in range(1, 9)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grid_drc.py BLOCK.gds WORK_FOLDER")
    source, work = pathlib.Path(sys.argv[1]).resolve(), pathlib.Path(sys.argv[2]).resolve()
    if not source.is_file():
        sys.exit(f"grid_drc: no GDS {source}")
    if not DECK.is_file():
        sys.exit(f"grid_drc: no rule deck {DECK}")
    work.mkdir(parents=True, exist_ok=True)

    layout = klayout.db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    top.flatten(True)
    kept = set()
    for index in list(layout.layer_indexes()):
        number = layout.get_info(index).layer
        if not FIRST_LAYER <= number <= LAST_LAYER:
            layout.delete_layer(index)
        else:
            kept.add(number)
    if not kept:
        sys.exit("grid_drc: no layer from M4 up in the GDS")
    upper = work / "grid.gds"
    layout.write(str(upper))

    report = work / "grid.lyrdb"
    if report.exists():
        report.unlink()
    run = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"in_gds={upper}", "-rd", f"report_file={report}"],
                         capture_output=True, text=True)
    (work / "grid_drc.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not report.is_file():
        sys.exit(f"grid_drc: the deck did not run (exit {run.returncode}), see {work / 'grid_drc.log'}")

    counts = collections.Counter()
    for item in xml.etree.ElementTree.parse(report).getroot().iter("item"):
        counts[item.find("category").text.strip("'")] += 1
    judged = {rule: count for rule, count in counts.items() if rule not in UNJUDGED}
    for rule, count in sorted(counts.items()):
        print(f"{'FAIL' if rule in judged else 'note'}  {rule}: {count}")
    print(f"grid_drc: layers {sorted(kept)}, {sum(judged.values())} markers in {len(judged)} judged rules, "
          f"{sum(counts.values()) - sum(judged.values())} in via array rules")
    if judged:
        print("GRID DRC FAILED")
        sys.exit(1)
    print("GRID DRC PASSED")


main()
