#!/usr/bin/env python3
"""Picture of a changed top: the die, its macros, and the cells that a change added or that a
pattern names (drawn red), with some flops or cells drawn green and some nets' wires blue."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", help="DEF before the ECO, whose cells are not drawn")
    parser.add_argument("--flops", help="name prefix of the added flops, drawn green")
    parser.add_argument("--mark", help="pattern of the cell names drawn red, in place of --start")
    parser.add_argument("--green", help="pattern of the cell names drawn green, in place of --flops")
    parser.add_argument("--wires", help="file of net names whose routed wires are drawn blue")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if bool(args.start) == bool(args.mark) or bool(args.flops) == bool(args.green):
        parser.error("give --start or --mark, and --flops or --green")

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    released = set()
    if args.start:
        start_text = open(args.start).read()
        start_components = start_text[start_text.index("\nCOMPONENTS"):start_text.index("END COMPONENTS")]
        released = {name for name, *_ in pattern.findall(start_components)}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "flop", "wire"), 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    counts = {"macro": 0, "cell": 0, "flop": 0}
    for name, master, x, y, orient in pattern.findall(components):
        if master.startswith(("fakeram", "gbx_port")):
            kind = "macro"
        elif (args.flops and name.replace("\\", "").startswith(args.flops)) or \
                (args.green and re.search(args.green, name.replace("\\", ""))):
            kind = "flop"
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        elif (args.start and name not in released) or (args.mark and re.search(args.mark, name)):
            kind = "cell"
        else:
            continue
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x0 + width, y0 + height))
        counts[kind] += 1
    if args.wires:
        names = {line.strip() for line in open(args.wires) if line.strip()}
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
        drawn = set()
        for entry in nets.split("\n    - ")[1:]:
            name = entry.split()[0].replace("\\", "")
            if name not in names or "ROUTED" not in entry:
                continue
            for route in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                points, last = [], None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                    if last is not None:
                        x = last[0] if x == "*" else x
                        y = last[1] if y == "*" else y
                    last = (x, y)
                    points.append(db.DPoint(int(x) / units, int(y) / units))
                if len(points) > 1:
                    top.shapes(layers["wire"]).insert(db.DPath(points, 0.5))
            drawn.add(name)
        missing = names - drawn
        if missing:
            sys.exit(f"eco_picture: no routed wire for {len(missing)} nets, such as {sorted(missing)[0]}")
        counts["wire"] = len(drawn)
    if not counts["cell"] or not counts["flop"]:
        sys.exit(f"eco_picture: found {counts['cell']} added cells and {counts['flop']} added flops")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    styles = {1: 0x000000, 2: 0x9fb4c7, 3: 0xd62728, 4: 0x2ca02c, 5: 0x1f5fbf}
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        color = styles[props.source_layer]
        props.frame_color = props.fill_color = color
        props.dither_pattern = 1 if props.source_layer == 1 else 0
        props.width = 2 if props.source_layer in (3, 4, 5) else 1
        view.set_layer_properties(node, props)
        node.next()
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {counts['macro']} macros, {counts['cell']} added cells, {counts['flop']} added flops"
          + (f", wires of {counts['wire']} nets" if args.wires else ""))


if __name__ == "__main__":
    main()
