#!/usr/bin/env python3
"""Traces the 25 scan chains through the top's and the partition's netlists."""

import argparse
import re
import sys

PORT_CHAINS = 4
TOP_CHAINS = 25
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")
SPARE_FLOP = re.compile(r"spare\d+_flop$")


class ChainFault(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_module(path, name):
    text = open(path).read()
    match = re.search(r"^module %s\b.*?;(.*?)^endmodule" % name, text, re.S | re.M)
    if not match:
        raise ChainFault("%s holds no module %s" % (path, name))
    instances = {}
    sinks = {}
    for statement in match.group(1).split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            sinks.setdefault(net_name(assign.group(2)), []).append(("assign", None, net_name(assign.group(1))))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, name = instance.group(1), net_name(instance.group(2))
        pins = {}
        for pin, value in CONNECTION.findall(instance.group(3)):
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            else:
                pins[pin] = net_name(value)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin, None))
    return instances, sinks


def tied_nets(instances, masters=("TIELO", "TIEHI")):
    return {pins[pin] for master, pins in instances.values() if master.startswith(masters)
            for pin in ("L", "H") if pin in pins}


def scan_flops(instances):
    return sum(1 for master, _ in instances.values() if master.startswith("SDF"))


def held_flops(instances):
    """Free spare flops, which no chain may hold. A spare flop taken into the logic has its D
    off the tie and must be chained like any other."""
    low = tied_nets(instances, ("TIELO",))
    return sorted(name for name, (master, pins) in instances.items()
                  if master.startswith("SDF") and SPARE_FLOP.match(name)
                  and all(pins.get(pin) in low for pin in ("D", "SI", "SE")))


def tied_enables(instances, held):
    tied = tied_nets(instances)
    return sorted((name, pins["SE"]) for name, (master, pins) in instances.items()
                  if master.startswith("SDF") and name not in held and pins.get("SE") in tied)


def next_stage(instances, sinks, net, end):
    """Everything that a net reaches through buffers, inverters and assigns: flops by SI,
    partitions by scan_in, or the chain's own scan output. Timing repair may take a clock
    inverter (CKINVDC) as a data inverter, so those count as inverters too."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append(("end", None, None, inversions))
        for name, pin, target in sinks.get(net, []):
            if name == "assign":
                pending.append((target, inversions))
                continue
            master, pins = instances[name]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, None, inversions))
            elif master == "gbx_port" and pin.startswith("scan_in["):
                found.append(("partition", name, int(pin[8:-1]), inversions))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                pending.append((pins.get("Y"), inversions))
            elif master.startswith(("INV", "CKINVDC")) and pin == "A":
                pending.append((pins.get("Y"), inversions + 1))
    return found


def trace(instances, sinks, start, end, partition_chains=None, members=None):
    """Returns (flops, inversions) from the start net to the end net, and adds the flops
    passed to members."""
    flops = 0
    inversions = 0
    net = start
    for _ in range(len(instances) + 1):
        found = next_stage(instances, sinks, net, end)
        if len(found) != 1:
            raise ChainFault("%s reaches %d scan stages" % (net, len(found)))
        kind, name, chain, steps = found[0]
        inversions += steps
        if kind == "end":
            return flops, inversions
        if kind == "flop":
            if members is not None:
                members.add(name)
            flops += 1
            inversions += 1
            net = instances[name][1].get("QN")
        else:
            length, inverts = partition_chains[chain]
            flops += length
            inversions += inverts
            net = instances[name][1].get("scan_out[%d]" % chain)
        if net is None:
            raise ChainFault("%s has no scan output net" % name)
    raise ChainFault("chain from %s does not end" % start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--port", required=True, help="the partition's netlist")
    parser.add_argument("--out", required=True, help="SystemVerilog include with the chains")
    args = parser.parse_args()

    try:
        port_instances, port_sinks = read_module(args.port, "gbx_port")
        partition_chains = [trace(port_instances, port_sinks, "scan_in[%d]" % k, "scan_out[%d]" % k)
                            for k in range(PORT_CHAINS)]
        top_instances, top_sinks = read_module(args.top, "gbx_top")
        chained_flops = set()
        chains = [trace(top_instances, top_sinks, "scan_in[%d]" % k, "scan_out[%d]" % k, partition_chains,
                        chained_flops)
                  for k in range(TOP_CHAINS)]
    except ChainFault as fault:
        print("FAIL", fault)
        return 1

    partitions = sum(1 for master, _ in top_instances.values() if master == "gbx_port")
    held = held_flops(top_instances)
    flops = scan_flops(top_instances) - len(held) + partitions * scan_flops(port_instances)
    chained = sum(length for length, _ in chains)
    for k, (length, inversions) in enumerate(chains):
        print("chain %2d: %4d flops, %s" % (k, length, "inverts" if inversions % 2 else "keeps polarity"))
    if held:
        print("free spare flops, held out of the chains: %d (%s)" %
              (len(held), ", ".join(held[:4]) + (" and more" if len(held) > 4 else "")))
    print("scan flops: %d, in chains: %d" % (flops, chained))

    # Faults by name
    faults = ["%s: scan enable tied to %s" % (name, net) for name, net in tied_enables(top_instances, held)]
    faults += ["%s: spare flop in use but in no chain" % name for name in sorted(top_instances)
               if SPARE_FLOP.match(name) and top_instances[name][0].startswith("SDF")
               and name not in held and name not in chained_flops]
    for fault in faults[:10]:
        print("FAIL", fault)
    if flops != chained:
        print("FAIL %d scan flops are in no chain" % (flops - chained))
    if faults or flops != chained:
        return 1

    with open(args.out, "w") as include:
        include.write("// Written by scripts/scan_chains.py from %s and %s\n" % (args.top, args.port))
        include.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (TOP_CHAINS, ", ".join(str(length) for length, _ in chains)))
        include.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (TOP_CHAINS, ", ".join(str(inversions % 2) for _, inversions in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
