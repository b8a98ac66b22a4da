#!/usr/bin/env python3
"""Find the nets of a routed top that compute given functions of its registers.

Every register output and every macro output gets random values, biased so that each target
takes both values often, and the netlist's gates are evaluated on all patterns at once. A net
whose signature equals a target or its complement is a candidate, and is then proved (see
scripts/meco_proof.py). Targets are written over register values, where a flop's value is the
complement of its QN pin.
"""
import argparse
import gzip
import json
import random
import re
import sys

ESCAPED = re.compile(r"\\(\S+)\s")


def liberty_functions(paths):
    """Output pin functions of every combinational cell, and the names of sequential cells."""
    functions, sequential = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk.split("\n    pin")[0])
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", expression)


def read_netlist(path):
    """Instances as (master, name, {pin: net}) and the netlist's assigns."""
    with open(path) as handle:
        text = handle.read()
    text = ESCAPED.sub(lambda m: m.group(1).replace("\\", "") + " ", text)
    body = text[text.index(");", text.index("module ")) + 2:]
    instances, assigns = [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances.append((match.group(1), match.group(2), {k: v.strip() for k, v in pins.items()}))
    return instances, assigns


def register_name(instance):
    """RTL register of a flop instance, e.g. u_regs.state[0]$_SDFFE_PP0P_ -> u_regs.state[0]."""
    return instance.split("$")[0]


class Patterns:
    """Biased random register values, as integers whose bits are the patterns."""

    def __init__(self, count, seed):
        self.count = count
        self.mask = (1 << count) - 1
        self.random = random.Random(seed)
        self.values = {}

    def word(self, name, width, specials):
        """Bits of register name[0..width-1]; each pattern takes one of specials or a random value."""
        bits = [0] * width
        for index in range(self.count):
            roll = self.random.random()
            share = 0.6 / max(len(specials), 1)
            value = None
            for position, special in enumerate(specials):
                if roll < share * (position + 1):
                    value = special
                    break
            if value is None:
                value = self.random.getrandbits(width)
            for bit in range(width):
                if value >> bit & 1:
                    bits[bit] |= 1 << index
        for bit in range(width):
            self.values[f"{name}[{bit}]"] = bits[bit]
        return bits

    def bit(self, name, one_share=0.5):
        value = 0
        for index in range(self.count):
            if self.random.random() < one_share:
                value |= 1 << index
        self.values[name] = value
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's Verilog netlist")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, for driver places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", help="write the matches here")
    parser.add_argument("--pairs", nargs="*", help="targets to build from two nets")
    parser.add_argument("--pair-pool", type=int, default=400, help="tightest covers tried in pairs")
    args = parser.parse_args()

    functions, sequential = liberty_functions(args.liberty)
    instances, assigns = read_netlist(args.netlist)

    # Sources: flop outputs, macro and partition outputs, ports
    patterns = Patterns(args.patterns, args.seed)
    mask = patterns.mask
    flops = {}
    drivers = {}
    for master, name, pins in instances:
        if master.split("_ASAP7")[0].startswith(("SDFH", "DFFASRHQN", "DFFHQN")):
            flops[register_name(name)] = pins.get("QN")
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        cell = master
        if master in functions:
            for pin in functions[master]:
                if pins.get(pin):
                    drivers[pins[pin]] = (master, name)

    def rtl_word(name, width, specials):
        return patterns.word(name, width, specials)

    # Biased register values for the aligner and the register file
    skew = rtl_word("u_core.u_aligner.skew_count", 9, [400, 399, 401, 400 | 256, 144])
    state = rtl_word("u_core.u_aligner.state", 2, [1])
    restart = patterns.bit("u_core.u_aligner.restart")
    started = [patterns.bit(f"u_core.u_window{k}.started", 0.8) for k in range(4)]
    address = rtl_word("u_regs.address", 12, [0x018, 0x018 ^ 0x001, 0x018 ^ 0x100, 0x018 ^ 0x004, 0x418, 0x01C])
    regs_state = rtl_word("u_regs.state", 3, [1])
    request = patterns.bit("u_regs.u_req_sync.sync_reg[1]", 0.75)
    write = patterns.bit("u_regs.write")
    write_data = rtl_word("u_regs.write_data", 32, [])
    reset = patterns.bit("u_core_reset_pipe.pipe_reg[1]", 0.75)
    alarm = rtl_word("u_regs.alarm_reg", 6, [])

    values = {"1'b0": 0, "1'b1": mask}
    for register, net in flops.items():
        if net is None:
            continue
        if register not in patterns.values:
            patterns.bit(register)
        values[net] = ~patterns.values[register] & mask
    for master, name, pins in instances:
        if master in functions or master in sequential:
            continue
        for pin, net in pins.items():
            if net not in values and net not in drivers:
                values.setdefault(net, patterns.random.getrandbits(args.patterns))
    for master, name, pins in instances:
        if master in sequential:
            for pin, net in pins.items():
                if net not in values and net not in drivers and pin in ("QN", "GCLK", "Q"):
                    values[net] = patterns.random.getrandbits(args.patterns)

    # Evaluate the gates in dependence order
    compiled = {master: {pin: compile(to_python(f), master, "eval") for pin, f in pins.items()}
                for master, pins in functions.items()}
    pending = [(m, n, p) for m, n, p in instances if m in functions]
    for left, right in assigns:
        pending.append(("assign", left, {"A": right, "Y": left}))
    while pending:
        waiting = []
        for master, name, pins in pending:
            outputs = ("Y",) if master == "assign" else tuple(functions[master])
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if any(net not in values for net in inputs.values()):
                if all(net in values or net in drivers for net in inputs.values()):
                    waiting.append((master, name, pins))
                    continue
                for net in inputs.values():
                    values.setdefault(net, 0)
            p = {pin: values[net] for pin, net in inputs.items()}
            if master == "assign":
                values[pins["Y"]] = p["A"]
                continue
            for pin in outputs:
                if pins.get(pin):
                    values[pins[pin]] = eval(compiled[master][pin]) & mask
        if len(waiting) == len(pending):
            sys.exit(f"meco_nets: {len(waiting)} gates in a loop or without inputs")
        pending = waiting

    # Targets over register values
    v = patterns.values
    late = mask
    for bit in range(9):
        late &= skew[bit] if 400 >> bit & 1 else ~skew[bit]
    ws = ~state[1] & state[0] & mask
    armed = ws & ~restart & mask
    all_started = started[0] & started[1] & started[2] & started[3]
    timeout = armed & late & ~all_started & mask
    address18 = mask
    for bit in range(12):
        address18 &= address[bit] if 0x018 >> bit & 1 else ~address[bit]
    index6 = mask
    for bit in range(2, 8):
        index6 &= address[bit] if 0x018 >> bit & 1 else ~address[bit]
    index7 = mask
    for bit in range(2, 8):
        index7 &= address[bit] if 7 << 2 >> bit & 1 else ~address[bit]
    local = ~address[11] & ~address[10] & ~address[9] & ~address[8] & ~address[1] & ~address[0] & mask
    decode = regs_state[0] & ~regs_state[1] & ~regs_state[2] & mask
    decode_request = decode & request
    write_alarm = decode_request & write & address18
    load_alarm = decode_request & address18
    targets = {
        "late": late,
        "armed": armed,
        "state_wait_start": ws,
        "all_started": all_started,
        "late_not_all_started": late & ~all_started & mask,
        "armed_late": armed & late,
        "timeout": timeout,
        "timeout_reset": timeout & reset,
        "reset": reset,
        "write_data6": write_data[6],
        "address_018": address18,
        "index6": index6,
        "index6_local": index6 & local,
        "decode_request": decode_request,
        "decode_request_write": decode_request & write,
        "write_alarm": write_alarm,
        "write_alarm_reset": write_alarm & reset,
        "load_alarm": load_alarm,
        "clear_alarm6": write_alarm & write_data[6],
        "not_all_started_armed": armed & ~all_started & mask,
        "all_started_armed": armed & all_started,
        "any_started": started[0] | started[1] | started[2] | started[3],
        "decode_local": decode & local,
        "decode_mapped": decode & local & ~index7 & mask,
        "request": request,
        "index6_low": ~address[2] & address[3] & address[4] & ~address[5] & mask,
        "address67_zero": ~address[6] & ~address[7] & mask,
        "decode_request_local": decode_request & local,
    }
    for k in range(6):
        targets[f"clear_alarm{k}"] = write_alarm & write_data[k]

    places = {}
    if args.def_file:
        with open(args.def_file) as handle:
            for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", handle.read(), re.M):
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    fanout = {}
    for master, name, pins in instances:
        outputs = tuple(functions.get(master, ())) + ("QN", "Q", "GCLK", "L", "H")
        for pin, net in pins.items():
            if pin not in outputs:
                fanout[net] = fanout.get(net, 0) + 1

    report = {}
    by_signature = {}
    for net, value in values.items():
        by_signature.setdefault(value, []).append((net, "true"))
        by_signature.setdefault(~value & mask, []).append((net, "inverted"))
    for target, value in targets.items():
        ones = bin(value).count("1")
        found = []
        for net, polarity in by_signature.get(value, []):
            driver = drivers.get(net, ("source", ""))
            found.append({"net": net, "polarity": polarity, "driver": driver[1], "cell": driver[0],
                          "place": places.get(driver[1]), "fanout": fanout.get(net, 0)})
        report[target] = {"ones": ones, "nets": found}
        print(f"{target}: {ones} of {args.patterns} patterns high, {len(found)} nets")
        for entry in found[:12]:
            print(f"  {entry['polarity']:8s} {entry['net']:24s} {entry['cell']:26s} {entry['driver']} {entry['place']} fanout {entry['fanout']}")
    # A target with no net of its own: the pairs of nets whose AND gives it
    pool = sorted(((bin(value).count("1"), net, polarity, value) for value, entries in by_signature.items()
                   for net, polarity in entries[:1]), key=lambda item: item[0])
    for target in args.pairs or []:
        value = targets[target]
        covers = [item for item in pool if item[3] & value == value and item[3] != mask][:args.pair_pool]
        found = []
        for first in range(len(covers)):
            for second in range(first + 1, len(covers)):
                if covers[first][3] & covers[second][3] == value:
                    found.append((covers[first][1], covers[first][2], covers[second][1], covers[second][2]))
        report.setdefault(target, {})["pairs"] = found
        print(f"{target}: {len(found)} pairs of nets among the {len(covers)} tightest covers")
        for entry in found[:20]:
            print("  " + " & ".join(f"{net} ({polarity}) {drivers.get(net, ('source', ''))[1]} {places.get(drivers.get(net, ('', ''))[1])}"
                                    for net, polarity in (entry[:2], entry[2:])))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
