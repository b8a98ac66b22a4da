#!/usr/bin/env python3
"""Write the cones of the nets that a metal-only change uses, and their intended functions.

Each net named in the plan is traced back through the netlist's gates to flop outputs and
other sources. The cone is written as a module of the netlist's own cells, and beside it a
module that computes the target's function from the same flop outputs, a register's value
being the complement of its flop's QN. The equivalence checker then proves each pair equal
for every input, so that a net found by signatures alone is never used unproved.
"""
import argparse
import json
import re
import sys

from meco_nets import liberty_functions, read_netlist, register_name

# Intended functions in Verilog, over register values R(name) and words W(name, width)
DECODE = "(W(u_regs.state, 3) == 3'd1)"
TARGETS = {
    "armed": "R(u_core.u_aligner.state[0]) & ~R(u_core.u_aligner.state[1]) & ~R(u_core.u_aligner.restart)",
    "late": "W(u_core.u_aligner.skew_count, 9) == 9'd400",
    "reset": "R(u_core_reset_pipe.pipe_reg[1])",
    "write_data6": "R(u_regs.write_data[6])",
    "write_alarm": DECODE + " & R(u_regs.u_req_sync.sync_reg[1]) & R(u_regs.write) & (W(u_regs.address, 12) == 12'h018)",
    "decode_mapped": DECODE + " & (W(u_regs.address, 12) & 12'hF03) == 12'h000 & W(u_regs.address, 12) >> 2 != 12'd7",
    "request": "R(u_regs.u_req_sync.sync_reg[1])",
    "index6_low": "(W(u_regs.address, 12) & 12'h03C) == 12'h018",
    "address67_zero": "(W(u_regs.address, 12) & 12'h0C0) == 12'h000",
    "load_alarm": DECODE + " & R(u_regs.u_req_sync.sync_reg[1]) & (W(u_regs.address, 12) == 12'h018)",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--nets", required=True, help="nets found by function (JSON)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the cone and reference files")
    parser.add_argument("--dropped", help="candidates that a proof refuted, left out (JSON list)")
    parser.add_argument("--refuted", metavar="REPORT",
                        help="add the outputs that the checker's report refutes to --dropped, and stop")
    parser.add_argument("--proved", metavar="FILE",
                        help="after a passing proof, write the candidates kept, as the found nets are written")
    args = parser.parse_args()

    dropped = []
    if args.dropped:
        try:
            with open(args.dropped) as handle:
                dropped = json.load(handle)
        except FileNotFoundError:
            pass
    if args.refuted or args.proved:
        with open(f"{args.out}/outputs.json") as handle:
            outputs = json.load(handle)
    if args.refuted:
        with open(args.refuted) as handle:
            report = json.load(handle)
        refuted = {item["golden"] for item in report["comparison"]["differences"]}
        if report.get("exit_code") != 1 or not refuted:
            sys.exit("meco_proof: the report refutes nothing")
        dropped += [item["nets"] for item in outputs if item["output"] in refuted]
        with open(args.dropped, "w") as handle:
            json.dump(dropped, handle, indent=1)
        print(f"meco_proof: {len(refuted)} candidates refuted, {len(dropped)} in all")
        return
    if args.proved:
        proved = {}
        for item in outputs:
            entry = proved.setdefault(item["target"], {"nets": [], "pairs": []})
            if len(item["nets"]) == 1:
                net, polarity = item["nets"][0]
                entry["nets"].append({"net": net, "polarity": polarity})
            else:
                entry["pairs"].append([value for pair in item["nets"] for value in pair])
        with open(args.proved, "w") as handle:
            json.dump(proved, handle, indent=1)
        print("meco_proof: proved " + ", ".join(f"{target} {len(entry['nets']) + len(entry['pairs'])}"
                                                 for target, entry in proved.items()))
        return

    functions, sequential = liberty_functions(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    drivers, qn_of = {}, {}
    for master, name, pins in instances:
        if master in functions:
            for pin in functions[master]:
                if pins.get(pin):
                    drivers[pins[pin]] = (master, name, pins)
        elif "QN" in pins:
            qn_of[pins["QN"]] = register_name(name)
    with open(args.nets) as handle:
        found = json.load(handle)

    # Every candidate of the targets, one output each, in one pair of modules
    outputs = []
    for target, entry in found.items():
        if target not in TARGETS:
            continue
        for item in entry.get("nets", []):
            outputs.append((target, [[item["net"], item["polarity"]]]))
        for pair in entry.get("pairs", []):
            outputs.append((target, [[pair[0], pair[1]], [pair[2], pair[3]]]))
    outputs = [output for output in outputs if output[1] not in dropped]
    if not outputs:
        sys.exit("meco_proof: no candidate net is left to prove")

    cells, leaves, seen = [], set(), set()
    stack = [net for _, nets in outputs for net, _ in nets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            master, name, pins = drivers[net]
            cells.append((master, name, pins))
            stack += [n for p, n in pins.items() if p not in functions[master]]
        else:
            leaves.add(net)
    ports = sorted(leaves)
    ident = {net: f"q{i}" for i, net in enumerate(ports)}
    inner = {}
    for master, name, pins in cells:
        for p, n in pins.items():
            if n not in ident and n not in inner:
                inner[n] = f"w{len(inner)}"
    register = {qn_of[n]: ident[n] for n in ports if n in qn_of}
    names = [f"y{i}" for i in range(len(outputs))]
    header = [f"module meco_nets ({', '.join([ident[n] for n in ports] + names)});"]
    header += [f"  input {ident[n]};" for n in ports] + [f"  output {n};" for n in names]

    lines = list(header) + [f"  wire {w};" for w in inner.values()]
    for number, (master, name, pins) in enumerate(cells):
        connections = ", ".join(f".{p}({ident.get(n, inner.get(n))})" for p, n in pins.items())
        lines.append(f"  {master} c{number} ({connections});")
    for output, (target, nets) in zip(names, outputs):
        terms = [(inner.get(net, ident.get(net)), polarity) for net, polarity in nets]
        lines.append(f"  assign {output} = " + " & ".join(t if p == "true" else f"~{t}" for t, p in terms) + ";")
    lines.append("endmodule")
    with open(f"{args.out}/cones.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Reference: the same ports, each output the function over register values
    def value(name):
        if name not in register:
            return "1'b0 /* not read */"
        return "v" + register[name][1:]

    lines = list(header) + [f"  wire v{ident[n][1:]} = ~{ident[n]};" for n in ports if n in qn_of]
    for output, (target, nets) in zip(names, outputs):
        expression = re.sub(r"W\(([^,]+), (\d+)\)", lambda m: "{" + ", ".join(
            value(f"{m.group(1)}[{bit}]") for bit in reversed(range(int(m.group(2))))) + "}", TARGETS[target])
        expression = re.sub(r"R\(([^)]+)\)", lambda m: f"({value(m.group(1))})", expression)
        lines.append(f"  assign {output} = ({expression}) ? 1'b1 : 1'b0;")
    lines.append("endmodule")
    with open(f"{args.out}/reference.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(f"{args.out}/outputs.json", "w") as handle:
        json.dump([{"output": o, "target": t, "nets": n} for o, (t, n) in zip(names, outputs)], handle, indent=1)
    print(f"meco_proof: {len(outputs)} candidates, {len(cells)} cells, {len(ports)} sources")


if __name__ == "__main__":
    main()
