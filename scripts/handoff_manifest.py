#!/usr/bin/env python3
"""Manifest of a level's hand-off folder, written once every view is in place."""

import argparse
import hashlib
import os
import re
import sys
import textwrap
from pathlib import Path

import klayout.db


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def spef_body(path):
    # The header's date is the only line allowed to differ between corners
    with open(path, "rb") as stream:
        return b"".join(line for line in stream if not line.startswith(b"*DATE"))


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def gds_outline(path, level, parts):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"{path}: top cells {tops}, not {level}")
    for part in parts:
        if layout.cell(part) is None:
            raise ValueError(f"{path}: no cell {part}")
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def shown(path):
    # Paths inside the repository are given from its root
    path = Path(os.path.abspath(path))
    try:
        return path.relative_to(Path.cwd())
    except ValueError:
        return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--database", required=True, help="final database the views were written from")
    parser.add_argument("--gds", required=True, help="merged GDS that was copied")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--parts", nargs="*", default=[], help="hardened levels inside this one")
    args = parser.parse_args()

    level, folder, corners = args.level, args.folder, args.corners
    database = shown(args.database)
    results = database.parent
    variant = results.name
    part_note = "".join(
        f" The {part} instances are timed with {part}'s own hand-off view of the same corner,"
        " and the SRAMs with their typical view, as in the flow." for part in args.parts)

    views = [(
        f"{level}.gds", str(shown(args.gds)),
        "Copied. The flow's GDS with the pin shapes drawn on their metal"
        + "".join(f", holding {part}'s layout" for part in args.parts) + ".",
    ), (
        f"{level}.lef", str(database),
        "Abstract written from the final database, with every layer in use blocked over the die.",
    ), (
        f"{level}.v", str(results / "6_final.v"),
        "Copied. The netlist that the flow wrote with the final database.",
    )]
    for corner in corners:
        views.append((
            f"{level}_{corner}.lib", str(database),
            f"Timing model written in a session with the kit's {corner} libraries alone loaded, on"
            f" {level}_{corner}.spef, from {level}.func.sdc less its set_driving_cell line and"
            " its global derates, with propagated clocks and no source latency." + part_note,
        ))
    for corner in corners:
        views.append((
            f"{level}_{corner}.spef", str(database),
            f"Extracted in the {corner} session with the kit's extraction rules (rcx_patterns.rules,"
            " model 0), before any library was read. The kit has one set of rules, so every"
            " corner has the same RC, and the files differ at most in their *DATE line."
            + "".join(f" The nets inside {part} are in {part}'s own SPEF." for part in args.parts),
        ))
    for mode, name in (("func", "functional"), ("shift", "scan shift")):
        views.append((
            f"{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc",
            f"Copied. Constraints of {name} mode, in ps and fF. It sources the sign-off"
            " helper /opt/signoff/sdc.tcl for at_mean_arrival.",
        ))

    faults = []
    for name, _, _ in views:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
    if not faults:
        reference = spef_body(folder / f"{level}_{corners[0]}.spef")
        for corner in corners[1:]:
            if spef_body(folder / f"{level}_{corner}.spef") != reference:
                faults.append(f"{level}_{corner}.spef differs from {level}_{corners[0]}.spef")
        lef_width, lef_height = lef_size(folder / f"{level}.lef")
        gds_width, gds_height = gds_outline(folder / f"{level}.gds", level, args.parts)
        if abs(gds_width - lef_width) > 0.001 or abs(gds_height - lef_height) > 0.001:
            faults.append(f"{level}.gds is {gds_width:.3f} x {gds_height:.3f} um,"
                          f" {level}.lef {lef_width:.3f} x {lef_height:.3f} um")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}", file=sys.stderr)
        return 1

    source = "the ECO variant" if variant == "eco" else f"the {variant} flow variant"
    lines = [
        f"{level} hand-off views",
        "",
        f"Written by make {level}-handoff at commit {args.commit}, from the final database",
        f"{database} ({source}).",
        f"Outline {lef_width:.3f} x {lef_height:.3f} um in the LEF and the GDS.",
        "",
    ]
    for name, origin, how in views:
        lines.append(name)
        lines.append(f"  source  {origin}")
        lines.append(f"  sha256  {digest(folder / name)}")
        lines.append(textwrap.fill(how, 96, initial_indent="  written ", subsequent_indent=" " * 10))
        lines.append("")
    (folder / "MANIFEST").write_text("\n".join(lines))
    print(f"{folder / 'MANIFEST'}: {len(views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
