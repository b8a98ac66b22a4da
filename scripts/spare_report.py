#!/usr/bin/env python3
"""Free spare cells of a placed or routed top and their reach from the top's registers.

A spare cell (spareN_*) is free while every data input is on a net of a TIELOx1 output and,
for a gate, its output drives nothing. Every register of the top's own logic must have a free
cell of each spare type within the radius.
"""
import argparse
import collections
import math
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|ICG)")
SPARE = re.compile(r"spare(\d+)_")

# Data inputs of each spare type, the flop's clock pin not counted
SPARE_INPUTS = {
    "INVx2": ("A",),
    "NAND2x2": ("A", "B"),
    "NOR2x1": ("A", "B"),
    "AO22x1": ("A1", "A2", "B1", "B2"),
    "OA22x2": ("A1", "A2", "B1", "B2"),
    "BUFx2": ("A",),
    "SDFHx1": ("D", "SI", "SE"),
}
GATE_OUTPUT = "Y"


def cell_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def centre(group):
    return (sum(cell[2] for cell in group) / len(group), sum(cell[3] for cell in group) / len(group))


def section(text, name, path):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        sys.exit(f"spare_report: no {name} section in {path}")
    return text[start.end():text.index(f"END {name}", start.end())]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "COMPONENTS", path)):
        name, master, x, y = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if not cells:
        sys.exit(f"spare_report: no placed component in {path}")

    # Connections only, the routing after them is skipped
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section(text, "NETS", path), re.M):
        nets[match.group(1)] = [(instance.replace("\\", ""), pin)
                                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--radius", type=float, default=30.0, help="largest distance to a free cell of each type, um")
    parser.add_argument("--skip", default=r"u_core\.u_store\.u_bank\d+_gate", help="registers not counted")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    masters = {name: master for name, master, _, _ in cells}
    pin_net = {connection: net for net, connections in nets.items() for connection in connections}
    tie_nets = {net for net, connections in nets.items()
                if any(pin == "L" and masters.get(instance, "").startswith("TIELO") for instance, pin in connections)}

    groups = collections.defaultdict(list)
    registers = []
    for name, master, x, y in cells:
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append((name, master, x, y))
        elif REGISTER.match(master) and not re.match(args.skip, name):
            registers.append((name, x, y))
    if not groups:
        print("FAIL no spare cells")
        print("SPARE CELLS FAIL")
        return 1

    # Free and used cells
    free = collections.defaultdict(list)
    used = []
    mix = collections.Counter()
    for cells_of_group in groups.values():
        for name, master, x, y in cells_of_group:
            kind = cell_type(master)
            mix[kind] += 1
            if kind not in SPARE_INPUTS:
                continue
            inputs_tied = all(pin_net.get((name, pin)) in tie_nets for pin in SPARE_INPUTS[kind])
            loads = [connection for connection in nets.get(pin_net.get((name, GATE_OUTPUT)), [])
                     if connection != (name, GATE_OUTPUT)]
            if inputs_tied and (kind == "SDFHx1" or not loads):
                free[kind].append((x, y))
            else:
                used.append((name, kind))

    print(f"groups {len(groups)}, cells {sum(len(group) for group in groups.values())}: " +
          ", ".join(f"{count} {kind}" for kind, count in sorted(mix.items())))
    for index in sorted(groups):
        x, y = centre(groups[index])
        print(f"group {index}: ({x:.1f}, {y:.1f}) um, {len(groups[index])} cells")
    print(f"used spare cells: {len(used)}")
    for name, kind in sorted(used, key=lambda cell: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", cell[0])]):
        print(f"used {name} ({kind})")

    # Reach of each free type
    worst = {kind: (0.0, None) for kind in SPARE_INPUTS}
    faults = 0
    for name, x, y in registers:
        for kind in SPARE_INPUTS:
            distance = min((math.hypot(x - fx, y - fy) for fx, fy in free[kind]), default=math.inf)
            if distance > worst[kind][0]:
                worst[kind] = (distance, name)
            if distance > args.radius:
                faults += 1
                if faults <= 10 and distance == math.inf:
                    print(f"FAIL {name}: no free {kind}")
                elif faults <= 10:
                    print(f"FAIL {name}: nearest free {kind} {distance:.1f} um away")
    for kind in SPARE_INPUTS:
        distance, name = worst[kind]
        print(f"free {kind:8s} {len(free[kind]):3d} of {mix[kind]:3d}, farthest register {distance:5.1f} um"
              + (f" ({name})" if name else ""))

    # Figure of the earlier releases, to the nearest group centre, used cells included
    centres = [centre(group) for group in groups.values()]
    group_reach = max((min(math.hypot(x - cx, y - cy) for cx, cy in centres) for _, x, y in registers), default=0.0)
    farthest = max((distance for distance, _ in worst.values()), default=0.0)
    print(f"registers {len(registers)}, farthest from a free cell of each type {farthest:.1f} um "
          f"(at most {args.radius:g}), from a spare group {group_reach:.1f} um")
    if faults:
        print(f"SPARE CELLS FAIL: {faults} register and type pairs beyond {args.radius:g} um")
        return 1
    print("SPARE CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
