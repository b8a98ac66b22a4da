#!/usr/bin/env python3
"""Gray pointer report as a reStructuredText document, from the logs of scripts/gray_report.tcl."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

HEADER = re.compile(r"^bus\s+bits\s+delay ps\s+worst bit\s+spread ps\s*$")
BUS = re.compile(r"^(\S+)\s+(\d+)\s+(-?\d+(?:\.\d+)?)\s+(\d+)\s+(-?\d+(?:\.\d+)?)$")
SUMMARY = re.compile(r"^buses: (\d+), spread limit (\d+(?:\.\d+)?) ps, delay bound (\d+(?:\.\d+)?) ps$")
VERDICT = re.compile(r"^GRAY POINTERS (PASS|FAIL) \((\w+), (\w+), parasitics (\w+), clocks (\w+)\)$")
READ_SPEF = re.compile(r"^read (\S+\.spef)\b")
MODES = {"func": "functional", "shift": "scan shift"}
FAULT = re.compile(r"^FAIL (\S+?)(?:\[\d+\])?: ")


class LogError(Exception):
    pass


def parse_log(corner, path):
    if not path.is_file():
        raise LogError(f"{corner}: no log at {path}")
    lines = path.read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if HEADER.match(line))
    except StopIteration:
        raise LogError(f"{path}: no bus table") from None

    buses = []
    summary = None
    for number, line in enumerate(lines[start + 1:], start + 2):
        if not line.strip():
            continue
        match = SUMMARY.match(line)
        if match:
            summary = match
            break
        match = BUS.match(line)
        if not match:
            raise LogError(f"{path}:{number}: cannot parse bus line '{line}'")
        name, bits, delay, worst, spread = match.groups()
        buses.append({"bus": name, "bits": int(bits), "delay": float(delay),
                      "worst": int(worst), "spread": float(spread)})
    if summary is None:
        raise LogError(f"{path}: the bus table has no closing 'buses:' line")
    if int(summary.group(1)) != len(buses) or not buses:
        raise LogError(f"{path}: {len(buses)} bus lines, but the log counts {summary.group(1)}")

    verdict = VERDICT.match(lines[-1]) if lines else None
    if not verdict:
        raise LogError(f"{path}: the last line is no GRAY POINTERS verdict")
    if verdict.group(3) != corner:
        raise LogError(f"{path}: the log is of corner {verdict.group(3)}, not {corner}")

    return {
        "buses": buses,
        "spread_limit": float(summary.group(2)),
        "delay_bound": float(summary.group(3)),
        "verdict": verdict.group(1),
        "mode": verdict.group(2),
        "parasitics": verdict.group(4),
        "clocks": verdict.group(5),
        "spef": [match.group(1) for match in map(READ_SPEF.match, lines) if match],
        "faults": {match.group(1) for match in map(FAULT.match, lines) if match},
    }


def files(paths):
    # Files of one folder are named once, as folder/{a,b}
    folders = {}
    for path in paths:
        folder, _, name = path.rpartition("/")
        folders.setdefault(folder, set()).add(name)
    names = []
    for folder, members in sorted(folders.items()):
        members = sorted(members)
        leaf = members[0] if len(members) == 1 else "{" + ",".join(members) + "}"
        names.append(f"{folder}/{leaf}" if folder else leaf)
    return ", ".join(names)


def paragraph(text):
    return textwrap.fill(text, 92)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", action="append", required=True, metavar="CORNER=PATH")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", default="make gray-report-doc")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    reports = {}
    try:
        for item in args.log:
            corner, _, path = item.partition("=")
            if not path:
                raise LogError(f"--log {item}: give CORNER=PATH")
            reports[corner] = parse_log(corner, Path(path))
        names = [[bus["bus"] for bus in report["buses"]] for report in reports.values()]
        if any(sorted(other) != sorted(names[0]) for other in names[1:]):
            raise LogError("the corners list different buses")
        limits = {(report["delay_bound"], report["spread_limit"]) for report in reports.values()}
        if len(limits) != 1:
            raise LogError("the corners give different limits")
    except LogError as error:
        print(f"gray_pointer_doc: {error}", file=sys.stderr)
        return 1

    delay_bound, spread_limit = limits.pop()
    corners = list(reports)
    extraction = files(path for report in reports.values() for path in report["spef"]) or "no extraction"

    rows = []
    failing = []
    for corner in corners:
        report = reports[corner]
        for bus in report["buses"]:
            good = (bus["delay"] <= delay_bound and bus["spread"] <= spread_limit
                    and bus["bus"] not in report["faults"])
            if not good:
                failing.append(f"{bus['bus']} ({corner})")
            rows.append((f"``{bus['bus']}``", corner, bus["bits"], f"{bus['delay']:.1f}", bus["worst"],
                         f"{bus['spread']:.1f}", f"{delay_bound:.0f}, {spread_limit:.0f}",
                         "pass" if good else "FAIL"))
    rows.sort(key=lambda row: (row[0], corners.index(row[1])))

    worst_delay = max(((bus["delay"], bus["bus"], corner) for corner in corners
                       for bus in reports[corner]["buses"]))
    worst_spread = max(((bus["spread"], bus["bus"], corner) for corner in corners
                        for bus in reports[corner]["buses"]))
    first = reports[corners[0]]
    if failing:
        outcome = f"{len(failing)} of {len(rows)} rows miss a limit: {', '.join(failing)}."
    else:
        outcome = f"Every bus meets both limits at {' and '.join(corners)}."

    text = [
        f".. Generated by {args.command} (scripts/gray_pointer_doc.py on the logs of"
        f" scripts/gray_report.tcl) from the layouts of commit {args.commit} and sign-off's"
        f" extraction {extraction}. Do not edit.",
        "",
        "Gray pointer buses",
        "==================",
        "",
        paragraph(
            "Each copy of ``gbx_port`` passes two Gray-coded pointers of its elastic buffer across"
            " its clock boundary. The write pointer goes from ``rx_clk`` into a ``core_clk``"
            " synchronizer, and the read pointer from ``core_clk`` into an ``rx_clk`` synchronizer."
            " The bits of each bus must arrive close together, so that the synchronizer takes"
            " either the old or the new pointer. This report gives, for every bus of every partition"
            " copy, its worst delay and its spread on the routed layout."),
        "",
        paragraph(
            f"The design was timed flat, top and partitions together, in {MODES.get(first['mode'], first['mode'])}"
            f" mode with {first['clocks']} clocks, on the routed netlists of commit {args.commit} and on"
            f" sign-off's extraction ({extraction})."),
        "",
        "Measurement",
        "-----------",
        "",
        paragraph(
            "The delay of a bit runs from the clock pin of its launching pointer register to the data"
            " pin of the first synchronizer stage, and a bus is given by its worst bit. The spread is"
            " taken at the capturing flops, each against its own clock arrival, from the earliest"
            " early arrival of any bit to the latest late one."),
        "",
        paragraph(
            f"The delay must stay within {delay_bound:.0f} ps, the crossing bound of the partition's"
            f" constraints, and the spread within {spread_limit:.0f} ps."),
        "",
        "Results",
        "-------",
        "",
    ]
    text += table(("Bus", "Corner", "Bits", "Delay (ps)", "Worst bit", "Spread (ps)",
                   "Limits (ps)", "Verdict"), rows)
    text += [
        "",
        paragraph(
            f"{outcome} The largest delay is {worst_delay[0]:.1f} ps (``{worst_delay[1]}`` at"
            f" {worst_delay[2]}), and the widest spread {worst_spread[0]:.1f} ps (``{worst_spread[1]}``"
            f" at {worst_spread[2]})."),
        "",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print(f"{args.out}: {len(rows)} rows, {len(failing)} failing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
