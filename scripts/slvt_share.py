#!/usr/bin/env python3
"""Share of SLVT cells in the final netlists of the partition and the top."""

import argparse
import re
import sys

LIMIT_PERCENT = 35.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "COPIES"),
                        help="a level, its netlist and how many times the chip holds it")
    args = parser.parse_args()

    faults = []
    total = {"R": 0, "L": 0, "SL": 0}
    print("%-10s %7s %8s %8s %8s %7s" % ("level", "copies", "RVT", "LVT", "SLVT", "SLVT %"))
    for name, path, copies in args.level:
        counts = count(path)
        cells = sum(counts.values())
        if cells == 0:
            faults.append("%s: no cells read from %s" % (name, path))
            continue
        share = 100.0 * counts["SL"] / cells
        print("%-10s %7s %8d %8d %8d %7.1f" % (name, copies, counts["R"], counts["L"], counts["SL"], share))
        if share > LIMIT_PERCENT:
            faults.append("%s: SLVT is %.1f%% of its cells" % (name, share))
        for vt in total:
            total[vt] += int(copies) * counts[vt]

    cells = sum(total.values())
    if cells:
        share = 100.0 * total["SL"] / cells
        print("%-10s %7s %8d %8d %8d %7.1f" % ("design", "", total["R"], total["L"], total["SL"], share))
        if share > LIMIT_PERCENT:
            faults.append("design: SLVT is %.1f%% of its cells" % share)

    for fault in faults:
        print("FAIL", fault)
    print("SLVT SHARE %s (at most %.0f%%)" % ("FAIL" if faults else "PASS", LIMIT_PERCENT))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
