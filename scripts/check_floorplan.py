#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Targets by level
TARGETS = {
    "gbx_port": {
        "utilization": 58.0,
        "chains": {"first_bit": 0, "count": 4},
        "top_layer": "M5",
        "power_layers": {"M1", "M2", "M5"},
    },
    "gbx_top": {
        "utilization": 53.0,
        "chains": {"first_bit": 16, "count": 9},
        "top_layer": "M7",
        "power_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "keepout": 30.0,
        "channel_max": 12.0,
        "bank_columns": [[0, 1, 2], [3, 4, 5], [6, 7]],
    },
}
UTILIZATION_TOLERANCE = 1.0
CHECKS = ["utilization", "pins", "keepout", "macros", "channels", "chains", "layers"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Def:
    """The parts of a DEF file that the checks need, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        rows = [(float(x) / self.dbu, float(y) / self.dbu, int(count), float(step) / self.dbu)
                for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
        self.rows = rows
        self.components = {}
        for statement in self.section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if match:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
                x, y, orient = place.groups() if place else ("0", "0", "N")
                self.components[match.group(1)] = (match.group(2), float(x) / self.dbu, float(y) / self.dbu, orient)
        self.pins = {}
        for statement in self.section(text, "PINS").split(";"):
            match = re.search(r"- (\S+) .*?LAYER (\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \)", statement, re.S)
            if match:
                self.pins[match.group(1)] = (match.group(2), float(match.group(3)) / self.dbu, float(match.group(4)) / self.dbu)
        self.blockages = re.findall(r"- (LAYER \S+|PLACEMENT)[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.section(text, "BLOCKAGES"))
        self.power_layers = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?!DRCFILL)", self.section(text, "SPECIALNETS"))
                             if int(width) > 0}
        self.nets = {}
        for statement in self.section(text, "NETS").split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def flow_setting(config, name):
    match = re.search(r"^export %s\s*=\s*(.*)$" % name, open(config).read(), re.M)
    return match.group(1).strip() if match else None


def is_block(master):
    return master.startswith("fakeram") or master == "gbx_port"


def check_utilization(level, layout, sizes, faults, utilization_target=None):
    # The core is the outline of the rows before any were cut
    row_height = 0.27
    x0 = min(x for x, _, _, _ in layout.rows)
    y0 = min(y for _, y, _, _ in layout.rows)
    x1 = max(x + count * step for x, _, count, step in layout.rows)
    y1 = max(y for _, y, _, _ in layout.rows) + row_height
    core = (x1 - x0) * (y1 - y0)
    cells = 0.0
    for name, component in layout.components.items():
        master = component[0]
        width, height = sizes[master]
        if is_block(master):
            core -= width * height
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += width * height
    if "keepout" in TARGETS[level]:
        core -= TARGETS[level]["keepout"] ** 2
    utilization = 100.0 * cells / core
    target = utilization_target or TARGETS[level]["utilization"]
    print("utilization at floorplan %.1f%% (target %.0f%%)" % (utilization, target))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append("utilization %.1f%% is not %.0f%%" % (utilization, target))


def pin_side(layout, pin):
    _, x, y = layout.pins[pin]
    x0, y0, x1, y1 = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(level, layout, sizes, faults):
    expected = {}
    for pin in layout.pins:
        if pin in ("VDD", "VSS"):
            continue
        if level == "gbx_port":
            west = re.match(r"(rx_clk|rx_rst_n|pcs_data\[\d+\]|pcs_valid)$", pin)
            expected[pin] = "west" if west else "east"
        else:
            if re.match(r"(rx_clk_\d|rx_rst_n_\d|pcs\d_.*)$", pin):
                expected[pin] = "west"
            elif pin.startswith(("out0_", "out1_")):
                expected[pin] = "east"
            else:
                expected[pin] = "south"
    for pin, side in sorted(expected.items()):
        if pin_side(layout, pin) != side:
            faults.append("pin %s is on the %s side, not the %s" % (pin, pin_side(layout, pin), side))

    if level == "gbx_top":
        keepout_bottom = layout.die[3] - TARGETS[level]["keepout"]
        out0 = [layout.pins[p][2] for p in layout.pins if p.startswith("out0_")]
        out1 = [layout.pins[p][2] for p in layout.pins if p.startswith("out1_")]
        if out0 and out1 and max(out0) >= min(out1):
            faults.append("out0 pins are not all south of out1")
        if out1 and max(out1) >= keepout_bottom:
            faults.append("output pins reach into the keep-out")
        partitions = {name[-1]: component for name, component in layout.components.items() if component[0] == "gbx_port"}
        for pin, (_, x, y) in layout.pins.items():
            match = re.match(r"(?:rx_clk_|rx_rst_n_|pcs)(\d)", pin)
            if match and match.group(1) in partitions:
                _, _, port_y, _ = partitions[match.group(1)]
                if not port_y <= y <= port_y + sizes["gbx_port"][1]:
                    faults.append("pin %s is not beside u_port%s" % (pin, match.group(1)))


def check_keepout(level, layout, sizes, faults):
    if "keepout" not in TARGETS[level]:
        return
    size = TARGETS[level]["keepout"]
    x1, y1 = layout.die[2], layout.die[3]
    region = (x1 - size, y1 - size, x1, y1)
    for name, component in layout.components.items():
        cx0, cy0, cx1, cy1 = box(component, sizes)
        if cx0 < region[2] - 1e-3 and region[0] + 1e-3 < cx1 and cy0 < region[3] - 1e-3 and region[1] + 1e-3 < cy1:
            faults.append("%s lies in the keep-out" % name)
    for pin, (_, x, y) in layout.pins.items():
        if pin not in ("VDD", "VSS") and region[0] < x < region[2] and region[1] < y < region[3]:
            faults.append("pin %s lies in the keep-out" % pin)
    covered = set()
    for kind, bx0, by0, bx1, by1 in layout.blockages:
        rect = tuple(float(v) / layout.dbu for v in (bx0, by0, bx1, by1))
        if all(abs(a - b) < 1e-3 for a, b in zip(rect, region)):
            covered.add(kind.replace("LAYER ", ""))
    missing = set(LAYER_ORDER + ["PLACEMENT"]) - covered
    if missing:
        faults.append("keep-out has no blockage on %s" % ", ".join(sorted(missing)))


def check_macros(level, layout, sizes, faults):
    if level != "gbx_top":
        return
    banks = {}
    for name, component in layout.components.items():
        match = re.search(r"u_bank(\d+)_(lo|hi)", name)
        if match and component[0].startswith("fakeram"):
            banks.setdefault(int(match.group(1)), {})[match.group(2)] = component
    for bank, halves in sorted(banks.items()):
        low, high = halves["lo"], halves["hi"]
        # fakeram pins sit on the west edge of the unflipped cell
        if low[3] != "FN" or high[3] != "N":
            faults.append("bank %d: pins do not face the channel (lo %s, hi %s)" % (bank, low[3], high[3]))
        if abs(low[2] - high[2]) > 1e-3:
            faults.append("bank %d: halves are not at one height" % bank)
        gap = high[1] - box(low, sizes)[2]
        if not 0 < gap <= TARGETS[level]["channel_max"]:
            faults.append("bank %d: channel between the halves is %.2f um" % (bank, gap))
    # Banks of one column pair stand one above the other, the pairs from west to east
    east_edge = 0.0
    for column in TARGETS[level]["bank_columns"]:
        xs = {round(banks[bank]["lo"][1], 3) for bank in column if bank in banks}
        if len(xs) != 1 or min(xs) < east_edge:
            faults.append("banks %s are not one column pair east of the last" % column)
        else:
            east_edge = min(xs)


def check_channels(level, layout, sizes, faults):
    if "channel_max" not in TARGETS[level]:
        return
    x0, y0, x1, y1 = layout.die
    size = TARGETS[level]["keepout"]
    solids = [box(c, sizes) for c in layout.components.values() if is_block(c[0])]
    solids.append((x1 - size, y1 - size, x1, y1))
    step = 0.25
    columns = int((x1 - x0) / step)
    rows = int((y1 - y0) / step)

    def free(ix, iy):
        px, py = x0 + (ix + 0.5) * step, y0 + (iy + 0.5) * step
        return not any(sx0 <= px <= sx1 and sy0 <= py <= sy1 for sx0, sy0, sx1, sy1 in solids)

    # A channel is as wide as the largest empty square that fits in it
    square = [[0] * (columns + 1) for _ in range(rows + 1)]
    largest = 0
    for iy in range(rows):
        for ix in range(columns):
            if free(ix, iy):
                square[iy + 1][ix + 1] = 1 + min(square[iy][ix], square[iy][ix + 1], square[iy + 1][ix])
                largest = max(largest, square[iy + 1][ix + 1])
    widest = largest * step
    print("widest channel %.2f um (at most %.0f um)" % (widest, TARGETS[level]["channel_max"]))
    if widest > TARGETS[level]["channel_max"]:
        faults.append("a channel is %.2f um wide" % widest)


def follow(layout, net, driven):
    """Follows a scan net through repair buffers and inverters to the next scan input or scan output."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, []):
            if pin == "SI":
                return ("flop", instance)
            if instance == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
            if pin == "A" and layout.components.get(instance, ("",))[0].startswith(("BUF", "INV")):
                pending.append(driven.get((instance, "Y")))
    return (None, None)


def clock_root(layout, instance, driven):
    """Follows a flop's clock back through buffers, inverters and clock gates to its root."""
    net = driven.get((instance, "CLK"))
    for _ in range(64):
        terminals = layout.nets.get(net, [])
        if any(name == "PIN" for name, _ in terminals):
            return net
        drivers = [(name, pin) for name, pin in terminals if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return net
        master = layout.components.get(drivers[0][0], ("",))[0]
        if not master.startswith(("BUF", "INV", "ICG")):
            return net
        net = driven.get((drivers[0][0], "CLK" if master.startswith("ICG") else "A"))
    return net


def check_chains(level, layout, faults):
    driven = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            driven[terminal] = net
    first = TARGETS[level]["chains"]["first_bit"]
    count = TARGETS[level]["chains"]["count"]
    complete = 0
    for bit in range(first, first + count):
        start = "scan_in[%d]" % bit
        kind, name = follow(layout, driven.get(("PIN", start)), driven)
        length = 0
        last = None
        roots = set()
        while kind == "flop" and length <= len(layout.components):
            length += 1
            last = name
            roots.add(clock_root(layout, name, driven))
            kind, name = follow(layout, driven.get((name, "QN")), driven)
        if kind == "port" and name == "scan_out[%d]" % bit and length > 0:
            complete += 1
            if "sync_reg" in last:
                faults.append("chain %d ends on synchronizer flop %s" % (bit, last))
            if len(roots) > 1:
                faults.append("chain %d crosses clock trees %s" % (bit, ", ".join(sorted(map(str, roots)))))
        else:
            faults.append("chain %d from %s does not reach scan_out[%d]" % (bit, start, bit))
    print("scan chains complete: %d of %d" % (complete, count))


def check_layers(level, layout, config, faults):
    top_layer = flow_setting(config, "MAX_ROUTING_LAYER")
    if top_layer != TARGETS[level]["top_layer"]:
        faults.append("MAX_ROUTING_LAYER is %s, not %s" % (top_layer, TARGETS[level]["top_layer"]))
    for pin, (layer, _, _) in layout.pins.items():
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TARGETS[level]["top_layer"]) and pin not in ("VDD", "VSS"):
            faults.append("pin %s is on %s" % (pin, layer))
    extra = layout.power_layers - TARGETS[level]["power_layers"]
    if extra:
        faults.append("power grid uses %s" % ", ".join(sorted(extra)))
    if level == "gbx_port" and layout.pins.get("VDD", ("",))[0] != "M5":
        faults.append("supply pins are not on M5")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--floorplan", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--utilization", type=float,
                        help="starting utilization of a level built again in a frozen outline, in percent")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of: " + ", ".join(CHECKS))
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef")) +
                      [os.path.join(kit, "fakeram7_256x34.lef")] + args.lef)
    placed = Def(args.placed)

    faults = []
    for check in args.checks.split(","):
        if check == "utilization":
            if not args.floorplan:
                parser.error("the utilization check needs --floorplan")
            check_utilization(args.level, Def(args.floorplan), sizes, faults, args.utilization)
        elif check == "pins":
            check_pins(args.level, placed, sizes, faults)
        elif check == "keepout":
            check_keepout(args.level, placed, sizes, faults)
        elif check == "macros":
            check_macros(args.level, placed, sizes, faults)
        elif check == "channels":
            check_channels(args.level, placed, sizes, faults)
        elif check == "chains":
            check_chains(args.level, placed, faults)
        elif check == "layers":
            check_layers(args.level, placed, args.config, faults)
        else:
            parser.error("unknown check %s" % check)

    for fault in faults:
        print("FAIL", fault)
    print("%s floorplan check: %s" % (args.level, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
