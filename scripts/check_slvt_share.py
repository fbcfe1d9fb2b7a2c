#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import NetlistError, parse

SLVT_LIMIT = 0.32
CELL = re.compile(r"(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram7_128x64"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="colusa_rc")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        module = parse(args.netlist, args.top)
    except (OSError, NetlistError, ValueError) as error:
        print(f"SLVT share check could not run: {args.netlist}: {error}")
        return 1

    thresholds = collections.Counter()
    physical = 0
    macros = 0
    unknown = collections.Counter()
    for instance in module.instances:
        match = CELL.fullmatch(instance.master)
        if instance.master in MACROS:
            macros += 1
        elif not match:
            unknown[instance.master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            thresholds[match.group(2)] += 1
    cells = sum(thresholds.values())

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}, top {args.top}\n")
        report.write(f"{'threshold':10} {'cells':>8} {'share':>7}\n")
        for tag in ("SL", "L", "R", "SRAM"):
            share = thresholds[tag] / cells if cells else 0.0
            report.write(f"{tag:10} {thresholds[tag]:8d} {100 * share:6.1f}%\n")
        report.write(f"{'all':10} {cells:8d}\n")
        report.write(f"not counted: {physical} tap, fill and decap cells, {macros} macros\n")
        if unknown:
            report.write(f"FAIL masters of no known kind: {', '.join(sorted(unknown))}\n")
        if cells == 0:
            report.write("FAIL no standard cells found\n")

    if unknown:
        print(f"SLVT share check could not run: {sum(unknown.values())} instances of unknown masters, first {sorted(unknown)[0]}")
        return 1
    if cells == 0:
        print(f"SLVT share check could not run: no standard cells in {args.netlist}")
        return 1
    share = thresholds["SL"] / cells
    if share > SLVT_LIMIT:
        print(f"SLVT share check failed: {thresholds['SL']} of {cells} cells are SLVT ({100 * share:.1f}%), limit {100 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"SLVT share check passed: {thresholds['SL']} of {cells} cells are SLVT ({100 * share:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
