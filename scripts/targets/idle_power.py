#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

LIMIT_PCT = 15.0
NAME = "idle_power"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")


class ReportError(Exception):
    pass


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def from_table(text, path):
    """Standard-cell power in mW from the group table of report_power."""
    starts = [match.start() for match in re.finditer(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total\s*$",
                                                     text, re.M)]
    if len(starts) != 1:
        raise ReportError(f"{path}: {len(starts)} report_power tables, expected one")
    lines = text[starts[0]:].splitlines()
    if not re.match(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)\s*$", lines[1]):
        raise ReportError(f"{path}: unparsed header line: {lines[1]!r}")
    totals = {}
    for line in lines[2:]:
        line = line.strip()
        if re.match(r"^-+$", line):
            if "Total" in totals:
                break
            continue
        match = ROW.match(line)
        if match is None or match.group(1) not in GROUPS or match.group(1) in totals:
            raise ReportError(f"{path}: unparsed line: {line!r}")
        totals[match.group(1)] = float(match.group(5)) * 1e3
        if match.group(1) == "Total":
            break
    missing = [group for group in GROUPS if group not in totals]
    if missing:
        raise ReportError(f"{path}: no row for {', '.join(missing)}")
    cells = totals["Total"] - totals["Macro"] - totals["Pad"]
    parts = totals["Sequential"] + totals["Combinational"] + totals["Clock"]
    if abs(cells - parts) > 0.01 * max(abs(cells), 1e-9) + 1e-6:
        raise ReportError(f"{path}: groups add up to {parts:.4g} mW, not {cells:.4g} mW")
    return cells


def from_signoff(text, path):
    """Standard-cell power in mW from the figures of a sign-off report.json."""
    try:
        figures = json.loads(text)["figures"]
        return figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no power figures ({error})")


def cell_power_mw(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    text = path.read_text()
    return from_signoff(text, path) if text.lstrip().startswith("{") else from_table(text, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle")
    parser.add_argument("full_load")
    arguments = parser.parse_args()
    try:
        idle = cell_power_mw(arguments.idle)
        full_load = cell_power_mw(arguments.full_load)
    except ReportError as error:
        fail(str(error))
    if full_load <= 0 or idle < 0:
        fail(f"standard-cell power idle {idle:.4g} mW, full load {full_load:.4g} mW")

    ratio = 100.0 * idle / full_load
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{NAME}: standard-cell power idle {idle:.4g} mW, full load {full_load:.4g} mW (macros and pads aside)")
    print(f"{NAME}: idle / full load {ratio:.1f}%, limit at most {LIMIT_PCT:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
