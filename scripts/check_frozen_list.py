#!/usr/bin/env python3
"""Compare the removed cells that a sign-off configuration excepts with those an ECO removed."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with a [frozen] table")
    parser.add_argument("removed", help="the ECO's list of removed cells, one name first on a line")
    parser.add_argument("--added", default="", help="wildcard entries of added cells, which stay out")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen", {})
    added = set(args.added.split())
    excepted = {name for name in frozen.get("except", []) if name not in added}
    with open(args.removed) as handle:
        removed = {line.split()[0] for line in handle if line.strip()}
    if not removed:
        sys.exit(f"{args.removed}: no cells")

    failed = False
    for name in sorted(removed - excepted):
        print(f"FAIL {name}: removed but not excepted")
        failed = True
    for name in sorted(excepted - removed):
        print(f"FAIL {name}: excepted but not removed")
        failed = True
    print(f"{len(removed)} removed, {len(excepted)} excepted")
    print("FROZEN LIST " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
