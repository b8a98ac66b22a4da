#!/usr/bin/env python3
"""Power of a top-level sign-off run by group, from its power and activity folders.

Reads report.json, power/instances.tsv and activity/activity.tcl of one run and prints the
workload power split into the SRAMs' clock pins, their other pins, their output nets and
leakage, the fixed figure per SRAM that the limits add, the partitions, the clock tree,
registers and combinational logic, and leakage by threshold voltage. The groups must add up
to the run's total, or the script fails.
"""
import argparse
import csv
import gzip
import json
import re
import sys


def clock_pin_energy(liberty, pin="clk"):
    """Mean energy per clock transition of the macro's clock pin, in the file's units (pJ)."""
    opener = gzip.open if liberty.endswith(".gz") else open
    text = opener(liberty, "rt").read()
    match = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(pin|bus)" % pin, text, re.S)
    if not match:
        sys.exit(f"power_groups: no pin {pin} in {liberty}")
    values = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", match.group(1), re.S)
    if len(values) != 2:
        sys.exit(f"power_groups: pin {pin} of {liberty} has {len(values)} power tables, not a rise and a fall")
    energies = [sum(map(float, row.split(","))) / len(row.split(",")) for _, row in values]
    return sum(energies) / 2.0


def activities(path):
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (build/signoff/LEVEL)")
    parser.add_argument("--sram-liberty", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--sram", default="fakeram7_256x34", help="the SRAM's cell name")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    notes = report["checks"]["power"].get("notes", [])
    total = figures["power_mw"]

    rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    toggles = activities(f"{args.run}/activity/activity.tcl")
    energy = clock_pin_energy(args.sram_liberty)

    srams = [row for row in rows if row["cell"] == args.sram]
    if not srams:
        sys.exit("power_groups: no SRAM in the instance table")
    internal = sum(float(row["internal_w"]) for row in srams) * 1e3
    switching = sum(float(row["switching_w"]) for row in srams) * 1e3
    leakage = sum(float(row["leakage_w"]) for row in srams) * 1e3
    clock_pins = 0.0
    busy = []
    for row in srams:
        name = row["instance"]
        if f"{name}.clk" not in toggles:
            sys.exit(f"power_groups: no activity at {name}.clk")
        if f"{name}.ce_in" not in toggles:
            sys.exit(f"power_groups: no activity at {name}.ce_in")
        clock_pins += toggles[f"{name}.clk"][0] * energy * 1e-12 * 1e3
        busy.append(toggles[f"{name}.ce_in"][1])

    partitions = 0.0
    for note in notes:
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            count = sum(1 for row in rows if row["cell"] == match.group(1))
            partitions += count * float(match.group(2))
    fixed = figures["macro_power_mw"] - internal - switching - leakage - partitions

    vt = {"R": 0.0, "L": 0.0, "SL": 0.0}
    for row in rows:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
        if match:
            vt[match.group(1)] += float(row["leakage_w"]) * 1e3

    groups = [
        ("SRAM clock pins", clock_pins),
        ("SRAM other pins", internal - clock_pins),
        ("SRAM output nets", switching),
        ("SRAM leakage", leakage),
        ("SRAM fixed figure of the limits", fixed),
        ("partitions, each from its own run", partitions),
        ("clock tree", figures["clock_power_mw"]),
        ("registers", figures["sequential_power_mw"]),
        ("combinational logic", figures["combinational_power_mw"]),
    ]
    width = max(len(name) for name, _ in groups)
    print(f"{'group':<{width}}  {'mW':>8}  {'share':>6}")
    for name, value in groups:
        print(f"{name:<{width}}  {value:8.2f}  {100 * value / total:5.1f}%")
    print(f"{'total':<{width}}  {total:8.2f}")
    print()
    print("leakage of the standard cells by threshold voltage, mW: " +
          ", ".join(f"{name}VT {value:.3f}" for name, value in vt.items()))
    print(f"SRAM clock pin energy {energy:.3f} pJ a transition; ce high in "
          f"{100 * min(busy):.1f} to {100 * max(busy):.1f}% of the time (mean {100 * sum(busy) / len(busy):.1f}%)")

    summed = sum(value for _, value in groups)
    if abs(summed - total) > 0.05 or fixed < -0.05:
        print(f"POWER GROUPS FAIL: the groups add to {summed:.2f} mW against {total:.2f}")
        return 1
    print(f"POWER GROUPS PASS ({report['name']}, {total:.2f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
