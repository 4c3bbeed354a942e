#!/usr/bin/env python3
"""Clock insertion delay of each gated group and each macro, and the register skew, before and after an ECO, from
two reports of scripts/targets/clock_skew.tcl at one corner.

    python3 scripts/clock_compare.py BEFORE AFTER
"""
import re
import sys

NAME = "clock_compare"
GROUP = re.compile(r"^(clk_\w+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$")
MACRO = re.compile(r"^(\S+)\s+(clk_\w+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s+([-+][\d.]+)\s+(PASS|FAIL)\s*$")
SKEW = re.compile(r"^clock_skew: (clk_\w+) skew ([\d.]+) ps over registers")


def read(path):
    groups, macros, skews = {}, {}, {}
    for line in open(path):
        if match := GROUP.match(line):
            groups[match[2]] = (int(match[3]), float(match[4]), float(match[5]), float(match[6]))
        elif match := MACRO.match(line):
            macros[match[1]] = float(match[3])
        elif match := SKEW.match(line):
            skews[match[1]] = float(match[2])
    if not groups or not macros or not skews:
        raise ValueError(f"{path}: no group, macro or skew lines")
    return groups, macros, skews


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        before, after = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"{NAME}: {error}")
        sys.exit(1)
    if set(before[0]) != set(after[0]) or set(before[1]) != set(after[1]) or set(before[2]) != set(after[2]):
        print(f"{NAME}: the two reports name other groups, macros or clocks")
        sys.exit(1)

    print(f"{'gated group':40} {'registers':>15} {'mean ps':>17} {'change':>7} {'max ps':>17} {'change':>7}")
    for gate in sorted(before[0]):
        count_0, mean_0, _, max_0 = before[0][gate]
        count_1, mean_1, _, max_1 = after[0][gate]
        print(f"{gate:40} {count_0:>7} {count_1:>7} {mean_0:>8.1f} {mean_1:>8.1f} {mean_1 - mean_0:>+7.1f}"
              f" {max_0:>8.1f} {max_1:>8.1f} {max_1 - max_0:>+7.1f}")
    print()
    print(f"{'macro clock pin':48} {'arrival ps':>17} {'change':>7}")
    for macro in sorted(before[1]):
        print(f"{macro:48} {before[1][macro]:>8.1f} {after[1][macro]:>8.1f} {after[1][macro] - before[1][macro]:>+7.1f}")
    print()
    for clock in sorted(before[2]):
        print(f"{NAME}: {clock} register skew {before[2][clock]:.1f} ps before, {after[2][clock]:.1f} ps after")
    largest = max([abs(after[1][name] - before[1][name]) for name in before[1]]
                  + [abs(after[0][name][1] - before[0][name][1]) for name in before[0]])
    print(f"{NAME}: largest change of a group's mean or a macro's arrival {largest:.1f} ps")


if __name__ == "__main__":
    main()
