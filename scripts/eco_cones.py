#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a flat gate netlist, written as Tcl data for a layout ECO."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class ConeFault(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path, top, directions):
    text = open(path).read()
    match = re.search(r"^module %s\b.*?;(.*?)^endmodule" % top, text, re.S | re.M)
    if not match:
        raise ConeFault("%s holds no module %s" % (path, top))
    inputs = set()
    instances = {}
    drivers = {}
    for statement in match.group(1).split(";"):
        port = PORT.match(statement)
        if port:
            if port.group(1) == "input":
                name = port.group(4)
                if port.group(2) is None:
                    inputs.add(name)
                else:
                    high, low = int(port.group(2)), int(port.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add("%s[%d]" % (name, bit))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("wire", "assign"):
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
            bus_pin = pin.split("[")[0]
            direction = directions.get((master, pin), directions.get((master, bus_pin)))
            if direction is None:
                raise ConeFault("no direction for %s/%s (%s)" % (name, pin, master))
            if direction == "output":
                drivers[net] = (name, pin)
    return inputs, instances, drivers


def register_name(instance):
    return instance.split("$")[0]


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="register names, * as wildcard")
    parser.add_argument("--prefix", required=True, help="prefix of new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        inputs, instances, drivers = read_netlist(args.netlist, args.top, directions)
        patterns = [(pattern, pattern_regex(pattern)) for pattern in args.registers.split()]
        registers = sorted(name for name, (master, _) in instances.items()
                           if SEQUENTIAL.match(master) and not master.startswith("ICG")
                           and any(regex.match(register_name(name)) for _, regex in patterns))
        for pattern, regex in patterns:
            if not any(regex.match(register_name(name)) for name in registers):
                raise ConeFault("no register matches %s" % pattern)

        # Walk back from each D pin to registers, blocks and ports; tie cells come along as gates
        gates = {}
        sources = {}
        pending = [instances[name][1]["D"] for name in registers]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                sources[net] = ("port", net, "")
                continue
            if net not in drivers:
                raise ConeFault("net %s has no driver" % net)
            name, pin = drivers[net]
            master, pins = instances[name]
            if SEQUENTIAL.match(master) or not CELL.search(master):
                sources[net] = ("pin", name, pin)
                continue
            gates[name] = (master, pins)
            for gate_pin, gate_net in pins.items():
                if directions.get((master, gate_pin)) == "input":
                    pending.append(gate_net)
    except ConeFault as fault:
        print("eco_cones: %s" % fault, file=sys.stderr)
        return 1

    def mapped(net):
        return net if net in sources else args.prefix + net.strip("_")

    with open(args.out, "w") as out:
        out.write("# Written by scripts/eco_cones.py from %s\n" % args.netlist)
        out.write("set eco_registers {\n")
        for name in registers:
            master, pins = instances[name]
            out.write("  {%s %s %s}\n" % (tcl_word(name), master, tcl_word(mapped(pins["D"]))))
        out.write("}\n")
        out.write("set eco_sources {\n")
        for net, (kind, name, pin) in sorted(sources.items()):
            out.write("  {%s %s %s %s}\n" % (tcl_word(net), kind, tcl_word(name), pin or "{}"))
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (master, pins) in sorted(gates.items()):
            connections = " ".join("%s %s" % (pin, tcl_word(mapped(net))) for pin, net in sorted(pins.items())
                                   if net in seen or directions.get((master, pin)) == "input")
            out.write("  {%s %s {%s}}\n" % (tcl_word(args.prefix + name.strip("_")), master, connections))
        out.write("}\n")
    print("eco_cones: %d registers, %d gates, %d sources" % (len(registers), len(gates), len(sources)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
