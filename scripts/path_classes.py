#!/usr/bin/env python3
"""Sort the paths of scripts/timing_endpoints.tcl logs into classes, one table a log.

A class is named by the first rule whose start and end patterns match; a path that no rule
takes is 'other' and fails the run, so that a new kind of path is never counted silently.
"""
import argparse
import re
import sys

# Class, start pattern, end pattern, what the path is
RULES = [
    ("boundary", r"^u_port\d/", r"^u_core\.",
     "a partition's output register to the top's write window"),
    ("boundary", r"^u_core\.|^u_regs\.", r"^u_port\d/",
     "the top's registers to a partition's input register"),
    ("window take", r"u_window\d\.(started|take_last|room)", r"u_window\d\.|u_aligner\.",
     "the take decision, from the window's state through eb_ready, into the index, counts and staging"),
    ("multiframe check", r"u_window\d\.since_mfs", r"u_window\d\.(mfs_error|since_mfs)",
     "the block count since the multiframe start against the multiframe length"),
    ("write stage", r"u_core\.(u_schedule|u_window\d|u_store)\.", r"u_macro/(wd_in|addr_in|we_in|w_mask_in|ce_in)",
     "the staged entry and the bank offer through the write crossbar to the SRAM pins"),
    ("bank gate enable", r".", r"u_bank\d_gate\.u_icg/ENA",
     "the SRAM enable into a bank's clock gate"),
    ("read stage", r"u_core\.u_store\.", r"u_core\.u_reader\.",
     "the SRAM's read data into the reader"),
    ("register read data", r"^u_regs\.", r"^u_regs\.read_data",
     "the register file's address decode and read data select"),
    ("outputs", r".", r"^out[01]_",
     "a top register to a 100G output port"),
    ("reset", r"rst_n", r".",
     "a reset input into its synchronizer"),
]

PATH = re.compile(r"^PATH (setup|hold) (-?[0-9.]+) (\S+) (\S+) (\S+) (\S+) (-?[0-9.]+|nan) (\S+)$")


def classify(start, end):
    for name, start_pattern, end_pattern, _ in RULES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    unsorted = 0
    for log in args.logs:
        try:
            lines = open(log).read().splitlines()
        except OSError as error:
            sys.exit(f"path_classes: {error}")
        if not lines or not lines[-1].startswith("TIMING ENDPOINTS DONE"):
            sys.exit(f"path_classes: {log} is not a finished timing_endpoints log")
        expected = int(lines[-1].split()[-1])
        classes = {}
        counted = 0
        for line in lines:
            if not line.startswith("PATH "):
                continue
            match = PATH.match(line)
            if not match:
                sys.exit(f"path_classes: cannot parse {line!r} in {log}")
            side, slack, start, end = match.group(1), float(match.group(2)), match.group(3), match.group(4)
            name = classify(start, end)
            key = (side, name)
            count, worst, worst_start, worst_end = classes.get(key, (0, None, "", ""))
            if worst is None or slack < worst:
                worst, worst_start, worst_end = slack, start, end
            classes[key] = (count + 1, worst, worst_start, worst_end)
            counted += 1
            if name == "other":
                unsorted += 1
        if counted != expected:
            sys.exit(f"path_classes: {log} has {counted} paths, its last line says {expected}")
        print(f"{log}: {counted} paths")
        print(f"  {'check':6} {'class':20} {'count':>6} {'worst ps':>9}  worst path")
        for (side, name), (count, worst, start, end) in sorted(classes.items(), key=lambda item: item[1][1]):
            print(f"  {side:6} {name:20} {count:6d} {worst:9.1f}  {start} -> {end}")
    if unsorted:
        print(f"PATH CLASSES FAIL: {unsorted} paths in no class")
        sys.exit(1)
    print("PATH CLASSES PASS")


if __name__ == "__main__":
    main()
