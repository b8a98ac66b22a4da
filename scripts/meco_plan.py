#!/usr/bin/env python3
"""Map a metal-only change onto the free spare cells of a routed top.

Reads the cone (flow/gbx_top_meco/cone.txt), the nets found by function (scripts/meco_nets.py)
and the top's DEF. Each cell of the cone takes the free spare of its type, inside its channel,
with the least Manhattan distance to the cells it connects to. A found target takes the copy
of its net with a pin nearest to that spare. Each new flop is put into the core_clk scan link
that it lengthens least. Writes the connections as Tcl for the layout's edit step, the list
of nets whose wiring changes, and the table for the run record. Fails when a type runs out in
a channel.
"""
import argparse
import json
import re
import sys

import numpy

SPARE = re.compile(r"^spare(\d+)_(\w+)$")
TYPES = {"INVx2": "invx2", "NAND2x2": "nand2x2", "NOR2x1": "nor2x1", "AO22x1": "ao22x1",
         "OA22x2": "oa22x2", "BUFx2": "bufx2", "SDFHx1": "flop"}
OUTPUT = {"INVx2": "Y", "NAND2x2": "Y", "NOR2x1": "Y", "AO22x1": "Y", "OA22x2": "Y", "BUFx2": "Y",
          "SDFHx1": "QN"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    places, masters = {}, {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        masters[name] = match.group(2)
    nets, pins = {}, {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        head = block.split("+")[0]
        name = head.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = connections
        for inst, pin in connections:
            pins[(inst, pin)] = name
    return places, masters, nets, pins


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="JSON of the nets found by function")
    parser.add_argument("--cone", required=True)
    parser.add_argument("--tcl", required=True, help="connections for the edit step")
    parser.add_argument("--changed", required=True, help="nets whose wiring changes, one a line")
    parser.add_argument("--table", required=True, help="the mapping, as text for the run record")
    parser.add_argument("--endpoints", help="the flop pins that the change gives new paths, for timing")
    parser.add_argument("--radius", type=float, default=30.0,
                        help="reach from every register to a free spare of each type, kept where it can be")
    args = parser.parse_args()

    places, masters, nets, pins = read_def(args.def_file)
    with open(args.nets) as handle:
        found = json.load(handle)
    registers = {}
    for inst in places:
        registers.setdefault(inst.split("$")[0], inst)

    # Free spares: every input on the group's tie, the output unloaded
    free = {}
    for inst, master in masters.items():
        match = SPARE.match(inst)
        if not match or match.group(2) == "tie":
            continue
        group = int(match.group(1))
        tie = f"spare{group}_low"
        cell_type = master.split("_ASAP7")[0]
        inputs = [net for (i, pin), net in pins.items() if i == inst and pin not in ("Y", "QN", "CLK")]
        output = pins.get((inst, OUTPUT.get(cell_type, "Y")))
        if all(net == tie for net in inputs) and (output is None or len(nets.get(output, [])) <= 1):
            free.setdefault(cell_type, []).append(inst)

    # Distances from the top's registers to the spares of each type, so that a choice that
    # would leave a register farther than the radius from a free spare of that type is avoided
    register_places = numpy.array([place for inst, place in places.items()
                                   if re.match(r"^(SDF|DFF|ICG)", masters[inst]) and not SPARE.match(inst)
                                   and not re.match(r"u_core\.u_store\.u_bank\d+_gate", inst)])
    distances = {}
    for cell_type, spares in free.items():
        points = numpy.array([places[inst] for inst in spares])
        distances[cell_type] = numpy.hypot(register_places[:, None, 0] - points[None, :, 0],
                                           register_places[:, None, 1] - points[None, :, 1])

    def reach(cell_type, taken):
        keep = [index for index, inst in enumerate(free[cell_type]) if inst not in taken]
        return float(distances[cell_type][:, keep].min(axis=1).max()) if keep else float("inf")

    channels, cells, stitches, rewires = {}, [], [], []
    with open(args.cone) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "channel":
                channels[words[1]] = tuple(float(w) for w in words[2:6])
            elif words[0] == "cell":
                arrow = words.index("->")
                connections = dict(word.split("=", 1) for word in words[4:arrow])
                cells.append({"channel": words[1], "name": words[2], "type": words[3],
                              "inputs": connections, "output": words[arrow + 1]})
            elif words[0] == "stitch":
                stitches.append(words[1])
            elif words[0] == "rewire":
                rewires.append(words[1:4])
            else:
                sys.exit(f"meco_plan: unknown line: {line.strip()}")

    def inside(inst, box):
        x, y = places[inst]
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    # The count by type against the free spares of each channel
    print("cone by spare type and channel, against the free spares there")
    failed = False
    for channel, box in channels.items():
        need = {}
        for cell in cells:
            if cell["channel"] == channel:
                need[cell["type"]] = need.get(cell["type"], 0) + 1
        for cell_type, count in sorted(need.items()):
            have = len([inst for inst in free.get(cell_type, []) if inside(inst, box)])
            print(f"  {channel:8s} {cell_type:8s} needs {count}, {have} free")
            failed |= have < count
    if failed:
        print("MECO PLAN FAIL: the cone does not fit the free spares of its channels")
        sys.exit(1)

    def net_pins(net):
        return [places[inst] for inst, pin in nets.get(net, []) if inst in places]

    def resolve_existing(signal, near):
        """Net of an existing signal, the copy nearest to a point where there is a choice."""
        if signal.startswith("%"):
            inst = registers[signal[1:]]
            return pins[(inst, "QN")], f"QN of {inst}"
        if signal.startswith("="):
            inst_name, pin = signal[1:].rsplit("/", 1)
            inst = registers.get(inst_name, inst_name)
            return pins[(inst, pin)], f"{pin} of {inst} now"
        target = signal[1:]
        inverted = target.endswith("~")
        target = target.rstrip("~")
        part = None
        if "." in target:
            target, part = target.split(".")
        entry = found[target]
        if part is not None:
            pair = entry["pairs"][0]
            return pair[2 * int(part)], f"{target} part {part} ({pair[2 * int(part) + 1]})"
        wanted = "inverted" if inverted else "true"
        candidates = [item["net"] for item in entry["nets"] if item["polarity"] == wanted]
        if not candidates:
            sys.exit(f"meco_plan: no {wanted} net for {target}")
        best = min(candidates, key=lambda net: min((manhattan(p, near) for p in net_pins(net)), default=1e9))
        return best, f"{target}{'~' if inverted else ''}, {len(candidates)} copies"

    # Spares by distance to the pins that each cell reaches, its inputs' and its loads'. The
    # first round sees only the cells placed before, later rounds every other cell's spare.
    center_of = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in channels.items()}
    loads = {}
    for cell in cells:
        for signal in cell["inputs"].values():
            loads.setdefault(signal, []).append(cell["name"])
    rewired = {signal: registers.get(inst, inst) for inst, pin, signal in rewires}
    chosen, new_nets = {}, {}
    outputs = {cell["output"] for cell in cells}
    for round_number in range(4):
        used = set()
        for cell in cells:
            box = channels[cell["channel"]]
            center = center_of[cell["channel"]]
            anchors, existing = [], []
            for signal in cell["inputs"].values():
                if signal == "tie":
                    continue
                if signal in outputs:
                    if signal in new_nets and new_nets[signal] in chosen:
                        anchors.append(places[chosen[new_nets[signal]]])
                else:
                    existing.append(signal)
            for load in loads.get(cell["output"], []):
                if load in chosen and load != cell["name"]:
                    anchors.append(places[chosen[load]])
            if cell["output"] in rewired:
                anchors.append(places[rewired[cell["output"]]])

            # An existing net is reached at its pin nearest to the spare
            def cost(inst):
                place = places[inst]
                total = sum(manhattan(place, p) for p in anchors)
                for signal in existing:
                    net, _ = resolve_existing(signal, place)
                    total += min((manhattan(place, p) for p in net_pins(net)), default=0)
                return total

            options = sorted((inst for inst in free.get(cell["type"], []) if inside(inst, box) and inst not in used),
                             key=cost)
            spare = next((inst for inst in options if reach(cell["type"], used | {inst}) <= args.radius), options[0])
            used.add(spare)
            chosen[cell["name"]] = spare
            new_nets[cell["output"]] = cell["name"]
    new_nets = {signal: chosen[name] for signal, name in new_nets.items()}

    # Connections
    lines, changed, endpoints = [], set(), []
    table = ["cell         spare               type      place (um)        pin  net"]
    for cell in cells:
        spare = chosen[cell["name"]]
        group = SPARE.match(spare).group(1)
        changed.add(f"spare{group}_low")
        output_pin = OUTPUT[cell["type"]]
        lines.append(f"meco_connect {{{spare}}} {output_pin} {{meco_{cell['output']}}} new")
        changed.add(f"meco_{cell['output']}")
        place = places[spare]
        if cell["type"] == "SDFHx1":
            endpoints += [f"{spare}/D", f"{spare}/SI"]
        table.append(f"{cell['name']:12s} {spare:19s} {cell['type']:9s} ({place[0]:6.2f}, {place[1]:6.2f})  "
                     f"{output_pin:4s} meco_{cell['output']} (new)")
        for pin, signal in cell["inputs"].items():
            if signal == "tie":
                table.append(f"{'':12s} {'':19s} {'':9s} {'':18s} {pin:4s} spare{group}_low (tie kept)")
                continue
            if signal in new_nets:
                net, note = f"meco_{signal}", "new"
            else:
                net, note = resolve_existing(signal, place)
                changed.add(net)
            lines.append(f"meco_connect {{{spare}}} {pin} {{{net}}}")
            table.append(f"{'':12s} {'':19s} {'':9s} {'':18s} {pin:4s} {net} ({note})")
    for inst_name, pin, signal in rewires:
        inst = registers.get(inst_name, inst_name)
        old = pins[(inst, pin)]
        changed.add(old)
        lines.append(f"meco_connect {{{inst}}} {pin} {{meco_{signal}}}")
        table.append(f"rewire {inst} {pin}: {old} -> meco_{signal}")
        endpoints.append(f"{inst}/{pin}")

    # Scan: the new flop goes between the two flops of the core_clk link that it lengthens least
    for name in stitches:
        spare = chosen[name]
        clock = pins[(spare, "CLK")]
        root = clock.split("__")[-1] if "__" in clock else clock
        best = None
        for (inst, pin), net in pins.items():
            if pin != "SI" or inst == spare or SPARE.match(inst) or "sync_reg" in inst:
                continue
            drivers = [(i, p) for i, p in nets.get(net, []) if p == "QN"]
            if len(drivers) != 1 or SPARE.match(drivers[0][0]) or "sync_reg" in drivers[0][0]:
                continue
            source = drivers[0][0]
            if not all(pins.get((i, "CLK"), "").endswith(root) for i in (inst, source)):
                continue
            if inst in (chosen.values()) or source in chosen.values():
                continue
            cost = manhattan(places[source], places[spare]) + manhattan(places[spare], places[inst]) - \
                manhattan(places[source], places[inst])
            if best is None or cost < best[0]:
                best = (cost, source, inst, net)
        if best is None:
            sys.exit(f"meco_plan: no core_clk scan link for {spare}")
        cost, source, sink, link = best
        enable = pins[(source, "SE")]
        output = f"meco_{[c['output'] for c in cells if c['name'] == name][0]}"
        lines.append(f"meco_connect {{{spare}}} SI {{{link}}}")
        lines.append(f"meco_connect {{{spare}}} SE {{{enable}}}")
        lines.append(f"meco_connect {{{sink}}} SI {{{output}}}")
        changed.update([link, enable])
        endpoints.append(f"{sink}/SI")
        table.append(f"stitch {spare}: {source} -> {spare} -> {sink} (link {link} cut, scan enable {enable}, "
                     f"{cost:.1f} um more)")
        used_stitch = (source, sink)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/meco_plan.py from flow/gbx_top_meco/cone.txt\n")
        handle.write("\n".join([line for line in lines if line.endswith(" new")] +
                               [line for line in lines if not line.endswith(" new")]) + "\n")
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            handle.write("\n".join(re.sub(r"([\[\]])", r"\\\1", name) for name in endpoints) + "\n")
    with open(args.changed, "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    with open(args.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    taken = set(chosen.values())
    for cell_type in sorted({cell["type"] for cell in cells}):
        print(f"reach of the free {cell_type} after the change: {reach(cell_type, taken):.1f} um")
    print(f"spares used {len(chosen)}, nets changed {len(changed)}")


if __name__ == "__main__":
    main()
