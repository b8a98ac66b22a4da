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


def spef_capacitance(path):
    # Sum of the nets' totals, in pF
    scale = None
    total = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                if scale is None:
                    raise ValueError(f"{path}: *D_NET before *C_UNIT")
                total += float(line.split()[2]) * scale
    return total


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def gds_outline(path, cell, parts):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        raise ValueError(f"{path}: top cells {tops}, not {cell}")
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
    parser.add_argument("level", help="the level as make names it, which names the folder")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--cell", help="the layout's top cell (default: the level)")
    parser.add_argument("--database", required=True, help="final database the views were written from")
    parser.add_argument("--netlist", required=True, help="netlist that was copied")
    parser.add_argument("--gds", required=True, help="merged GDS that was copied")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--parts", nargs="*", default=[], help="hardened levels inside this one")
    parser.add_argument("--sdc", default=None,
                        help="the constraints' path less .MODE.sdc (default: constraints/CELL)")
    parser.add_argument("--parts-note", default="", help="a sentence on where the partition views come from")
    args = parser.parse_args()

    level, folder, corners = args.level, args.folder, args.corners
    cell = args.cell or level
    database = shown(args.database)
    signoff = shown(args.signoff)
    part_note = "".join(
        f" The {part} instances are timed with {part}'s own hand-off view of the same corner,"
        " and the SRAMs with their typical view, as in the flow." for part in args.parts)

    views = [(
        f"{cell}.gds", str(shown(args.gds)),
        "Copied. The flow's GDS with the pin shapes drawn on their metal"
        + "".join(f", holding {part}'s layout" for part in args.parts) + ".",
    ), (
        f"{cell}.lef", str(database),
        "Abstract written from the final database, with every layer in use blocked over the die.",
    ), (
        f"{cell}.v", str(shown(args.netlist)),
        "Copied. The netlist that the flow wrote with the final database.",
    )]
    for corner in corners:
        views.append((
            f"{cell}_{corner}.lib", str(database),
            f"Timing model written in a session with the kit's {corner} libraries alone loaded, on"
            f" {cell}_{corner}.spef, from {cell}.func.sdc less its set_driving_cell line and"
            " its global derates, with propagated clocks and no source latency." + part_note,
        ))
    for corner in corners:
        views.append((
            f"{cell}_{corner}.spef", str(signoff / "parasitics" / f"{corner}.spef"),
            f"Copied. Sign-off's own extraction of the layout it checked, the parasitics that {level}"
            " was signed off with. Sign-off's layout/final.def was found equal to a DEF written from"
            " the final database less the keep-out's routing obstructions, as the flow writes its"
            " DEF. The kit has one set of extraction rules, so every corner has the same RC."
            + "".join(f" The nets inside {part} are in {part}'s own SPEF." for part in args.parts),
        ))
    for mode, name in (("func", "functional"), ("shift", "scan shift")):
        views.append((
            f"{cell}.{mode}.sdc", f"{args.sdc or 'constraints/' + cell}.{mode}.sdc",
            f"Copied. Constraints of {name} mode, in ps and fF. It sources the sign-off"
            " helper /opt/signoff/sdc.tcl for at_mean_arrival.",
        ))

    # Partition views, read from their folders beside this one
    part_views = []
    for part in args.parts:
        part_folder = folder.parent / part
        part_views.append(part_folder / "MANIFEST")
        part_views.append(part_folder / f"{part}.lef")
        part_views += [part_folder / f"{part}_{corner}.lib" for corner in corners]

    faults = []
    for path in [folder / name for name, _, _ in views] + part_views:
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path} is missing or empty")
    if not faults:
        for name, origin, _ in views:
            if name.endswith(".spef") and digest(folder / name) != digest(origin):
                faults.append(f"{name} differs from {origin}")
        reference = spef_body(folder / f"{cell}_{corners[0]}.spef")
        for corner in corners[1:]:
            if spef_body(folder / f"{cell}_{corner}.spef") != reference:
                faults.append(f"{cell}_{corner}.spef differs from {cell}_{corners[0]}.spef")
        lef_width, lef_height = lef_size(folder / f"{cell}.lef")
        gds_width, gds_height = gds_outline(folder / f"{cell}.gds", cell, args.parts)
        if abs(gds_width - lef_width) > 0.001 or abs(gds_height - lef_height) > 0.001:
            faults.append(f"{cell}.gds is {gds_width:.3f} x {gds_height:.3f} um,"
                          f" {cell}.lef {lef_width:.3f} x {lef_height:.3f} um")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}", file=sys.stderr)
        return 1

    source = ""
    if database.name == "6_final.odb":
        variant = database.parent.name
        source = " (the timing ECO's flow variant)" if variant == "eco" else f" (the {variant} flow variant)"
    capacitance = spef_capacitance(folder / f"{cell}_{corners[0]}.spef")
    lines = [
        f"{level} hand-off views",
        "",
        f"Written by make {level}-handoff at commit {args.commit}, from the final database",
        f"{database}{source}.",
        f"Cell {cell}, outline {lef_width:.3f} x {lef_height:.3f} um in the LEF and the GDS.",
        f"Parasitics from sign-off's extraction in {signoff}/parasitics, {capacitance:.3f} pF in all.",
        "",
    ]
    for name, origin, how in views:
        lines.append(name)
        lines.append(f"  source  {origin}")
        lines.append(f"  sha256  {digest(folder / name)}")
        lines.append(textwrap.fill(how, 96, initial_indent="  written ", subsequent_indent=" " * 10))
        lines.append("")
    if part_views:
        lines.append("Partition views read, as they stand in their own folders")
        lines.append("")
        if args.parts_note:
            lines.append(textwrap.fill(args.parts_note, 96))
            lines.append("")
        for path in part_views:
            lines.append(str(shown(path)))
            lines.append(f"  sha256  {digest(path)}")
        lines.append("")
    (folder / "MANIFEST").write_text("\n".join(lines))
    print(f"{folder / 'MANIFEST'}: {len(views)} views, {capacitance:.3f} pF in the SPEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
