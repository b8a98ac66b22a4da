#!/usr/bin/env python3
"""Spare cells of a placed or routed top: their groups, mix and reach.

Reads a DEF, gathers the spare cells by group (instances named spareN_*), and measures from
every register of the top's own logic (scan flops, flops and clock gates outside the blocks,
the spares themselves and the bank clock gates excepted) to the nearest group. Fails if any
register is farther than the given radius, or if there is no spare at all.
"""
import argparse
import collections
import math
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|ICG)")


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        name, master, x, y = match.groups()
        found.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if not found:
        sys.exit(f"spare_report: no placed component in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--radius", type=float, default=30.0, help="largest distance to a group, um")
    parser.add_argument("--skip", default=r"u_core\.u_store\.u_bank\d+_gate", help="registers not counted")
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    registers = []
    for name, master, x, y in components(args.def_file):
        match = re.match(r"spare(\d+)_", name)
        if match:
            groups[int(match.group(1))].append((master, x, y))
        elif REGISTER.match(master) and not re.match(args.skip, name):
            registers.append((name, x, y))
    if not groups:
        print("FAIL no spare cells")
        print("SPARE CELLS FAIL")
        return 1

    centres = {}
    mix = collections.Counter()
    for index, cells in groups.items():
        centres[index] = (sum(x for _, x, _ in cells) / len(cells), sum(y for _, _, y in cells) / len(cells))
        mix.update(re.sub(r"_ASAP7_75t_\w+$", "", master) for master, _, _ in cells)

    worst = 0.0
    faults = 0
    for name, x, y in registers:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        worst = max(worst, distance)
        if distance > args.radius:
            faults += 1
            if faults <= 10:
                print(f"FAIL {name}: nearest spare group {distance:.1f} um away")

    print(f"groups {len(groups)}, cells {sum(len(cells) for cells in groups.values())}: " +
          ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))
    for index in sorted(centres):
        print(f"group {index}: ({centres[index][0]:.1f}, {centres[index][1]:.1f}) um, {len(groups[index])} cells")
    print(f"registers {len(registers)}, farthest from a group {worst:.1f} um (at most {args.radius:g})")
    if faults:
        print(f"SPARE CELLS FAIL: {faults} registers beyond {args.radius:g} um")
        return 1
    print("SPARE CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
