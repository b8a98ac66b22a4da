#!/usr/bin/env python3
"""Put the wiring of the changed nets, routed in a scratch session, into the edited DEF.

Every other net keeps its entry of the edited DEF byte for byte. Fails when a changed net is
missing from either file or its connections differ between them.
"""
import argparse
import re
import sys


def net_entries(text):
    """Entries of the NETS section by net name, and the section's bounds."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    head_end = body.index("\n", 1) + 1
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body[head_end:], re.M | re.S):
        entries[match.group(1).replace("\\", "")] = match.group(0)
    return start + head_end, end, body[head_end:], entries


def connections(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.edited) as handle:
        edited = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    begin, end, body, edited_entries = net_entries(edited)
    _, _, _, routed_entries = net_entries(routed)

    replaced = 0
    for name in changed:
        if name not in edited_entries or name not in routed_entries:
            sys.exit(f"meco_splice: net {name} is missing from one of the files")
        old, new = edited_entries[name], routed_entries[name]
        if connections(old) != connections(new):
            sys.exit(f"meco_splice: net {name} has other connections in the routed file")
        if "+ ROUTED" not in new:
            sys.exit(f"meco_splice: net {name} has no wiring in the routed file")
        body = body.replace(old, new, 1)
        replaced += 1
    with open(args.out, "w") as handle:
        handle.write(edited[:begin] + body + edited[end:])
    print(f"meco_splice: {replaced} nets spliced")


if __name__ == "__main__":
    main()
