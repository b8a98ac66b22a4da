#!/usr/bin/env python3
"""Bad-input copy of a Verilog netlist: one pin connection of one instance changed.

Writes the netlist to standard output with the connection FROM of instance CELL replaced by
TO, for a check that must then fail. Fails when the instance or the connection is not found
exactly once, so a renamed cell or net cannot turn the case into a copy of the good netlist.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="instance name")
    parser.add_argument("--from", dest="old", required=True, help="connection as written, e.g. .B2(n1)")
    parser.add_argument("--to", dest="new", required=True, help="its replacement")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(args.cell) + r"\s*\((.*?)\);", re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"netlist_pin_case: instance {args.cell} found {len(found)} times in {args.netlist}")
    match = found[0]
    body = match.group(0)
    if body.count(args.old) != 1:
        sys.exit(f"netlist_pin_case: {args.old} found {body.count(args.old)} times in {args.cell}")
    sys.stdout.write(text[:match.start()] + body.replace(args.old, args.new) + text[match.end():])
    print(f"netlist_pin_case: {args.cell} {args.old} -> {args.new}", file=sys.stderr)


if __name__ == "__main__":
    main()
